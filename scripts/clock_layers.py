# usage: openroad -python -no_init -exit scripts/clock_layers.py DB REPORT

import os
import re
import sys

import odb


# bound on M1 to M3 (Plan, section Clocks), in um
PIN_ALLOWANCE = 1.0
CLOCK_PIN_ALLOWANCE = 1.0

CLOCK_PORTS = ["xclk", "pt_clk"]
DIVIDER_GATE = "u_clock_gen.u_divider_gate.u_cell"
LAYERS = [f"M{index}" for index in range(1, 10)]
LOW_LAYERS = ["M1", "M2", "M3"]
REPEATER = re.compile(r"^(BUF|INV|HB)")

KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeram_256x128.lef",
]


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path}: no such file")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        for name in KIT_LEFS:
            odb.read_lef(db, os.path.join(lef_folder, name))
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path}: no design in the file")
    return chip.getBlock()


# clock nets: traced from the clock ports through buffers, inverters and clock gates, and
# every net marked as clock
def clock_nets(block):
    queue = []
    for name in CLOCK_PORTS:
        port = block.findBTerm(name)
        if port is None or port.getNet() is None:
            raise RuntimeError(f"no clock port {name}")
        queue.append(port.getNet())
    gate = block.findInst(DIVIDER_GATE)
    if gate is not None:
        queue += [iterm.getNet() for iterm in gate.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    found = {}
    while queue:
        net = queue.pop()
        if net.getName() in found:
            continue
        found[net.getName()] = net
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if iterm.isOutputSignal() or master.isBlock():
                continue
            gated = master.getName().startswith("ICG") and iterm.getMTerm().getSigType() == "CLOCK"
            if gated or REPEATER.match(master.getName()):
                queue += [out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal() and out.getNet()]
    traced = len(found)
    marked = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    for net in marked:
        found.setdefault(net.getName(), net)
    return list(found.values()), traced, len(marked)


# centre-line length of the routed wire on each layer, in um
def layer_lengths(net, dbu):
    lengths = dict.fromkeys(LAYERS, 0.0)
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    last = None
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None:
                lengths[decoder.getLayer().getName()] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
            last = point
    return lengths


def measure(net, dbu):
    cell_pins = [iterm for iterm in net.getITerms() if not iterm.getInst().getMaster().isBlock()]
    clock_pins = [iterm for iterm in cell_pins if not iterm.isOutputSignal() and iterm.getMTerm().getSigType() == "CLOCK"]
    lengths = layer_lengths(net, dbu)
    total = sum(lengths.values())
    low = sum(lengths[layer] for layer in LOW_LAYERS)
    bound = PIN_ALLOWANCE * len(cell_pins) + CLOCK_PIN_ALLOWANCE * len(clock_pins)
    return {
        "name": net.getName().replace("\\", ""),
        "kind": "leaf" if clock_pins else "trunk",
        "pins": len(cell_pins),
        "clock pins": len(clock_pins),
        "lengths": lengths,
        "total": total,
        "low": low,
        "percent": 100 * low / total if total > 0 else 0.0,
        "bound": bound,
        "over": low > bound,
    }


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main(path, report):
    block = load(path)
    dbu = block.getDbUnitsPerMicron()
    nets, traced, marked = clock_nets(block)
    unrouted = sorted(net.getName() for net in nets if net.getWire() is None)
    if unrouted:
        raise RuntimeError(f"{len(unrouted)} clock nets have no routed wire, first {unrouted[0]}")
    results = sorted((measure(net, dbu) for net in nets), key=lambda result: (result["kind"] != "trunk", result["name"]))
    print(f"info  {len(results)} clock nets in {path}: {traced} traced from {' and '.join(CLOCK_PORTS)}, "
          f"{marked} marked as clock")

    # summary per kind
    failures = [result for result in results if result["over"]]
    summary = []
    for kind in ("trunk", "leaf"):
        group = [result for result in results if result["kind"] == kind]
        if not group:
            continue
        total = sum(result["total"] for result in group)
        low = sum(result["low"] for result in group)
        percent = 100 * low / total if total > 0 else 0.0
        worst = max(group, key=lambda result: result["low"] - result["bound"])
        over = sum(1 for result in group if result["over"])
        layers = [sum(result["lengths"][layer] for result in group) for layer in LAYERS]
        summary.append([kind, len(group), f"{total:.1f}", *(f"{length:.1f}" for length in layers[:3]),
                        f"{sum(layers[3:7]):.1f}", f"{percent:.1f}",
                        f"{worst['name']} {worst['low']:.2f} of {worst['bound']:.2f}", over])
        print(f"{'FAIL' if over else 'pass'}  {kind} nets: {len(group)}, {total:.1f} um, {low:.1f} um on M1 to M3 "
              f"({percent:.1f}%), {over} over the bound; worst {worst['name']} {worst['low']:.2f} um against "
              f"{worst['bound']:.2f} um")
    for result in failures:
        print(f"FAIL  {result['name']} ({result['kind']}): {result['low']:.2f} um on M1 to M3 of {result['total']:.2f} um, "
              f"bound {result['bound']:.2f} um for {result['pins']} cell pins, {result['clock pins']} of them clock pins")

    # report
    name = os.path.splitext(os.path.basename(path))[0]
    title = f"Clock net layers of {name}"
    lines = [title, "=" * len(title), "",
             f"Database ``{path}``, {len(results)} clock nets ({traced} traced from the clock ports, {marked} "
             f"marked as clock). Lengths are routed centre lines in um. The bound on M1 to M3 is "
             f"{PIN_ALLOWANCE:g} um for each standard-cell pin and {CLOCK_PIN_ALLOWANCE:g} um more for each clock "
             f"pin of a flop or clock gate (Plan, section Clocks). A leaf net reaches at least one such clock pin, "
             f"and a trunk net reaches only buffers and macros.", ""]
    lines += simple_table(["kind", "nets", "total", "M1", "M2", "M3", "M4 to M7", "M1 to M3 %", "worst against bound",
                           "over"], summary)
    lines += ["", f"Nets over the bound: {len(failures)}.", ""]
    if failures:
        lines += ["::", ""] + [f"    FAIL  {result['name']} ({result['kind']}): {result['low']:.2f} um on M1 to M3, "
                               f"bound {result['bound']:.2f} um" for result in failures] + [""]
    rows = [[result["name"], result["kind"], result["pins"], f"{result['total']:.2f}",
             *(f"{result['lengths'][layer]:.2f}" for layer in LAYERS), f"{result['percent']:.1f}",
             f"{result['bound']:.2f}", "FAIL" if result["over"] else "pass"] for result in results]
    lines += simple_table(["net", "kind", "pins", "total", *LAYERS, "M1 to M3 %", "bound", "result"], rows)
    os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"info  report {report}")
    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        if len(sys.argv) != 3:
            print("usage: clock_layers.py DB REPORT")
            status = 1
        else:
            status = main(sys.argv[1], sys.argv[2])
    except Exception as error:
        print(f"FAIL  check could not run: {error}")
        status = 1
    sys.exit(status)
