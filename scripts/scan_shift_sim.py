"""Shifts a known pattern through every scan chain of a stitched netlist in Icarus Verilog.

The chain file is JSON, a list of [chain, scan_in port, scan_out port, [instances from scan_in
to scan_out]]. Each chain is first traced in the netlist, through buffers and inverters, and
then shifted with scan_en and test_mode high. Every failure is printed, and the exit status is
1 if there is any, or if the check cannot run.
"""

import argparse
import json
import os
import re
import subprocess
import sys


# chains of the specification (Plan, section Scan)
CHAINS = 16

# 0110 repeated, then a walking one whose place gives the chain's index
PATTERN = [0, 1, 1, 0] * 4
WALK = 16

SCAN_FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_(L|R|SL)$")
PORT_BIT = re.compile(r"(scan_in|scan_out)\[(\d+)\]$")

failures = []


class CannotRun(Exception):
    pass


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def plain(name):
    return name.replace("\\", "")


def net_key(text):
    """One name for a net as the netlist writes it: escaped names keep a leading backslash."""
    text = text.strip()
    if text.startswith("\\"):
        return "\\" + text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def read_chains(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path}: no chain file (the stitching writes it)")
    with open(path) as stream:
        data = json.load(stream)
    if not isinstance(data, list) or not data:
        raise CannotRun(f"{path}: not a list of chains")
    chains = []
    for entry in data:
        if not (isinstance(entry, list) and len(entry) == 4 and isinstance(entry[0], int)
                and isinstance(entry[1], str) and isinstance(entry[2], str) and isinstance(entry[3], list)
                and all(isinstance(name, str) for name in entry[3])):
            raise CannotRun(f"{path}: entry {str(entry)[:80]} is not [chain, scan_in port, scan_out port, [instances]]")
        chains.append({"index": entry[0], "scan_in": entry[1], "scan_out": entry[2], "instances": entry[3]})
    return chains


def module_outputs(paths):
    """Output pins of every cell and model, from their Verilog."""
    outputs = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", module.group(2)):
                body = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                for word in re.findall(r"[A-Za-z_]\w*", body):
                    if word not in ("logic", "wire", "reg", "signed", "input", "output"):
                        names.add(word)
            outputs[module.group(1)] = names
    return outputs


def read_netlist(path, outputs):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if modules != ["xbar"]:
        raise CannotRun(f"{path}: modules {modules}, one flat module xbar expected")

    inputs = set(re.findall(r"\binput\s+(?:wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)", text))
    instances = {}
    drivers = {}
    for found in re.finditer(r"^\s*(?:\(\*.*?\*\)\s*)?([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", text, re.M | re.S):
        master, name, body = found.groups()
        if master in ("module", "input", "output", "wire", "assign", "reg", "inout"):
            continue
        if master not in outputs:
            raise CannotRun(f"{path}: instance {plain(name)} of {master}, which has no model")
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s+|[^()])*)\)", body):
            pin, expression = connection.groups()
            if expression.strip():
                pins[pin] = net_key(expression)
        name = plain(name)
        instances[name] = {"master": master, "pins": pins}
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)
    for found in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
        drivers[net_key(found.group(1))] = ("assign", net_key(found.group(2)))
    if not instances:
        raise CannotRun(f"{path}: no instances")
    return {"instances": instances, "drivers": drivers, "inputs": inputs}


def trace(net, design, stop_at):
    """Follow a net back through buffers, inverters and assigns to its source; count inversions."""
    drivers = design["drivers"]
    instances = design["instances"]
    inversions = 0
    for _ in range(64):
        if net == stop_at:
            return inversions, None
        if re.match(r"\d*'[bdh]", net):
            return inversions, f"tied to {net}"
        if net not in drivers and net.split("[")[0] in design["inputs"]:
            return inversions, f"reaches input port {net}"
        if net not in drivers:
            return inversions, f"net {plain(net)} has no driver"
        name, pin = drivers[net]
        if name == "assign":
            net = pin
            continue
        master = instances[name]["master"]
        if (name, pin) == stop_at:
            return inversions, None
        if BUFFER.match(master) or INVERTER.match(master):
            if INVERTER.match(master):
                inversions += 1
            net = instances[name]["pins"].get("A", "")
            continue
        return inversions, f"reaches {name}/{pin} ({master})"
    return inversions, "more than 64 cells on the path"


def check_structure(chains, design):
    """Trace each chain; return the length and the count of inversions of each one that is whole."""
    instances = design["instances"]
    shapes = {}
    seen = {}
    for chain in chains:
        label = f"chain {chain['index']} ({chain['scan_in']} to {chain['scan_out']})"
        names = [plain(name) for name in chain["instances"]]
        problems = []
        if not names:
            problems.append("no instances")
        for name in names:
            if name in seen:
                problems.append(f"{name} also in chain {seen[name]}")
            seen[name] = chain["index"]
            if name not in instances:
                problems.append(f"{name} is not in the netlist")
            elif not SCAN_FLOP.match(instances[name]["master"]):
                problems.append(f"{name} is a {instances[name]['master']}, not a scan flop")
        for port in (chain["scan_in"], chain["scan_out"]):
            if not PORT_BIT.match(port):
                problems.append(f"port {port} is not a bit of scan_in or scan_out")
        if problems:
            check(False, f"{label}: {'; '.join(problems[:3])}")
            continue

        inversions = len(names)
        sources = [chain["scan_in"]] + [(name, "QN") for name in names]
        sinks = [instances[name]["pins"].get("SI", "") for name in names] + [chain["scan_out"]]
        broken = None
        for position, (source, sink) in enumerate(zip(sources, sinks)):
            count, problem = trace(sink, design, source)
            if problem:
                into = names[position] + "/SI" if position < len(names) else chain["scan_out"]
                origin = source if isinstance(source, str) else f"{source[0]}/QN"
                broken = f"{into} is not fed from {origin}: {problem}"
                break
            inversions += count
        for name in names:
            enable = instances[name]["pins"].get("SE", "")
            count, problem = trace(enable, design, "scan_en")
            if (problem or count % 2) and not broken:
                broken = f"{name}/SE is not fed from scan_en: {problem or 'inverted'}"
        check(broken is None, f"{label}: {broken or f'{len(names)} flops, {inversions} inversions'}")
        if broken is None:
            shapes[chain["index"]] = (len(names), inversions)
    return shapes


def pattern(index):
    walk = [0] * WALK
    walk[index % WALK] = 1
    return PATTERN + walk


def write_netlist_from_database(database, folder, time_limit):
    netlist = os.path.join(folder, "netlist.v")
    script = os.path.join(folder, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", script],
                            capture_output=True, text=True, timeout=time_limit)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise CannotRun(f"openroad could not write the netlist of {database}: {result.stdout[-400:]}{result.stderr[-400:]}")
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="stitched netlist (.v), or a database (.odb) to write it from")
    parser.add_argument("--chains", default="build/flow/scan_chains.json")
    parser.add_argument("--cells", default="build/checks/cells/asap7_cells.v", help="the kit's cell models (scripts/four_state_sim.sh cells FILE)")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--expect-chains", type=int, default=CHAINS)
    parser.add_argument("--time-limit", type=int, default=1800)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    if not os.path.isfile(arguments.netlist):
        raise CannotRun(f"{arguments.netlist}: no such file")
    if not os.path.isfile(arguments.cells):
        raise CannotRun(f"{arguments.cells}: no cell models (scripts/four_state_sim.sh cells {arguments.cells})")
    os.makedirs(arguments.out, exist_ok=True)
    netlist = arguments.netlist
    if netlist.endswith(".odb"):
        netlist = write_netlist_from_database(netlist, arguments.out, arguments.time_limit)

    # structure
    models = ["tb/four_state/ICGx1_ASAP7_75t_L.sv", "rtl/models/fakeregfile_64x64.sv", "rtl/models/fakeram_256x128.sv"]
    design = read_netlist(netlist, module_outputs([arguments.cells] + models))
    ports = [(chain["scan_in"], chain["scan_out"]) for chain in chains]
    check(len(chains) == arguments.expect_chains and len(set(ports)) == len(ports)
          and len({port for pair in ports for port in pair}) == 2 * len(ports),
          f"chains: {len(chains)} on ports of their own, {arguments.expect_chains} expected")
    scan_flops = sum(1 for cell in design["instances"].values() if SCAN_FLOP.match(cell["master"]))
    chained = sum(len(chain["instances"]) for chain in chains)
    print(f"info  {chained} of {scan_flops} scan flops are in the chains")
    shapes = check_structure(chains, design)
    if not shapes:
        raise CannotRun("no chain could be traced, so nothing was shifted")

    # stimulus: each chain's pattern from the first cycle, then zeros
    longest = max(length for length, _ in shapes.values())
    cycles = longest + len(PATTERN) + WALK
    words = [0] * cycles
    for chain in chains:
        if chain["index"] not in shapes:
            continue
        bit = int(PORT_BIT.match(chain["scan_in"]).group(2))
        for cycle, value in enumerate(pattern(chain["index"])):
            words[cycle] |= value << bit
    stimulus = os.path.join(arguments.out, "stimulus.hex")
    with open(stimulus, "w") as stream:
        stream.write("".join(f"{word:04x}\n" for word in words))

    # shift
    program = os.path.join(arguments.out, "scan.vvp")
    log = os.path.join(arguments.out, "scan.log")
    compile_command = ["iverilog", "-g2012", "-s", "xbar_scan_tb", "-o", program, "tb/scan/xbar_scan_tb.sv"] + models + [arguments.cells, netlist]
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=arguments.time_limit)
    if result.returncode != 0:
        errors = [line for line in result.stdout.splitlines() + result.stderr.splitlines() if "Timing checks are not supported" not in line]
        raise CannotRun("iverilog could not build the simulation:\n" + "\n".join(errors[:20]))
    try:
        result = subprocess.run(["vvp", "-n", program, f"+stimulus={stimulus}", f"+cycles={cycles}"],
                                capture_output=True, text=True, timeout=arguments.time_limit)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"vvp stopped after {arguments.time_limit} s")
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    samples = {}
    for line in result.stdout.splitlines():
        found = re.fullmatch(r"scan_out (\d+) ([01xzXZ]{16})", line.strip())
        if found:
            samples[int(found.group(1))] = found.group(2)
    if result.returncode != 0 or "SCAN DONE" not in result.stdout or len(samples) != cycles:
        raise CannotRun(f"the simulation ended early after {len(samples)} of {cycles} cycles (log {log})")

    # compare: the bit shifted in before edge e leaves after edge e + length - 1
    for chain in chains:
        if chain["index"] not in shapes:
            continue
        length, inversions = shapes[chain["index"]]
        bit = int(PORT_BIT.match(chain["scan_out"]).group(2))
        sent = pattern(chain["index"])
        wrong = []
        for position, value in enumerate(sent):
            edge = position + length
            expected = value ^ (inversions % 2)
            seen = samples[edge][15 - bit]
            if seen != str(expected):
                wrong.append(f"cycle {edge}: {seen}, {expected} expected")
        shown = "".join(samples[position + length][15 - bit] for position in range(len(sent)))
        check(not wrong, f"chain {chain['index']}: {len(sent)} bits through {length} flops arrive at {chain['scan_out']} as {shown}"
              + (f"; {len(wrong)} wrong, first {wrong[0]}" if wrong else ""))

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  check could not run: {error}")
        status = 1
    sys.exit(status)
