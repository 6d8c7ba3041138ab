"""Finds the registers whose next state differs between two synthesised netlists of the block and
writes the fan-in cones of the new netlist that feed them, for the ECO import.

python3 eco/cones.py OLD.v NEW.v DATABASE.v OUT.json LIBERTY...

Registers, memory pins and ports are matched by name. Each endpoint (a register or memory input,
a clock gate's enable, an output port) is compared by simulating both netlists on the same random
values at the matched sources, in words of 8192 patterns at several densities of ones. An
endpoint that differs, or exists only in the new netlist, takes its cone from the new netlist.
Random simulation can miss a difference, so the equivalence proof of sign-off on the ECO's final
netlist is the check of this selection.

A cone stops at any of its nets that the database's netlist (DATABASE.v, the released final
netlist) already carries: candidates come from equal values in the same random simulation, and
each net taken is proved equal by the solver before it is used.
"""
import ast
import gzip
import json
import random
import re
import subprocess
import sys
import zlib

WIDTH = 8192
CONTROL_PREFIX = "u_control."
DENSITIES = [0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.05, 0.95]


def read_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt").read()
    return open(path).read()


def liberty_cells(paths):
    """cell name -> dict(outputs={pin: python expression}, inputs=[pins], sequential=bool)"""
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            sequential = re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\s*[\(:]", body) is not None
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 3000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head).group(1)
                if direction == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction == "input":
                    inputs.append(pin.group(1))
            cells[name] = {"outputs": outputs, "inputs": inputs, "sequential": sequential}
    return cells


def python_expression(function):
    """Liberty function to a Python expression over pin names; ^ only inside parentheses."""
    if "'" in function or re.search(r"\w\s+\w", function):
        raise ValueError(f"unsupported Liberty function '{function}'")
    if "^" in function and re.search(r"[*+&|]", function):
        raise ValueError(f"mixed ^ in Liberty function '{function}'")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def parse_bits(expression, widths):
    """A port connection as a list of net names, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits.extend(parse_bits(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", expression)
    if constant:
        size = int(constant.group(1))
        value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(size))]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    if expression in widths:
        return [f"{expression}[{i}]" for i in reversed(range(widths[expression]))]
    return [expression]


def split_concatenation(text):
    parts = []
    current = ""
    escaped = False
    for char in text:
        if char == "\\":
            escaped = True
        elif escaped and char == " ":
            escaped = False
        elif char == "," and not escaped:
            parts.append(current)
            current = ""
            continue
        current += char
    parts.append(current)
    return parts


def netlist(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    widths = {}
    directions = {}
    instances = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|wire)\s+(\[(\d+):(\d+)\]\s*)?(\\\S+|\S+)$", statement)
        if declaration:
            name = declaration.group(5).lstrip("\\")
            if declaration.group(2):
                widths[name] = int(declaration.group(3)) - int(declaration.group(4)) + 1
            if declaration.group(1) != "wire":
                directions[name] = declaration.group(1)
            continue
        alias = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
        if alias:
            target, value = alias.group(1).lstrip("\\"), alias.group(2).lstrip("\\")
            instances[f"assign {target}"] = ("assign", {"A": [value], "Y": [target]})
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ValueError(f"{path}: unparsed statement '{statement[:120]}'")
        master, name, connections = instance.group(1), instance.group(2).lstrip("\\"), instance.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin.group(1)] = parse_bits(pin.group(2), widths)
        instances[name] = (master, pins)
    ports = {}
    for name, direction in directions.items():
        for bit in (parse_bits(name, widths)):
            ports[bit] = direction
    return instances, ports


class Design:
    def __init__(self, path, cells, renamed=None):
        self.instances, self.ports = netlist(path)
        if renamed:
            # numbered gates of the new netlist that share a name with a matched register move aside
            taken = set(renamed.values())
            self.instances = {renamed[name] if name in renamed else (f"{name}new" if name in taken else name): value
                              for name, value in self.instances.items()}
        self.cells = dict(cells, assign={"outputs": {"Y": "A"}, "inputs": ["A"], "sequential": False})
        self.driver = {}
        self.loads = {}
        self.sources = {}
        self.endpoints = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    output = (pin in cell["outputs"]) if cell else self.macro_output(pin)
                    if not output:
                        self.loads.setdefault(net, []).append((name, pin))
                    if output:
                        self.driver[net] = (name, pin)
                        if cell is None or cell["sequential"]:
                            self.sources[net] = f"{name}/{pin_bit}"
                    elif cell is None or cell["sequential"]:
                        if pin.lower() in ("clk", "clock"):
                            continue
                        self.endpoints[f"{name}/{pin_bit}"] = net
        for bit, direction in self.ports.items():
            if direction == "input":
                self.sources[bit] = f"port/{bit}"
            else:
                self.endpoints[f"port/{bit}"] = bit
        self.compiled = {}

    @staticmethod
    def macro_output(pin):
        return pin.endswith("_out")

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            expression = python_expression(self.cells[master]["outputs"][pin])
            self.compiled[key] = compile(expression, f"{master}/{pin}", "eval")
        return self.compiled[key]

    def simulate(self, values, endpoints=None):
        """net -> value for every net reached from the endpoints"""
        result = {}
        mask = (1 << WIDTH) - 1

        def value(net):
            if net in result:
                return result[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in result:
                    stack.pop()
                    continue
                if current in values:
                    result[current] = values[current]
                    stack.pop()
                    continue
                if current.startswith("1'b"):
                    result[current] = mask if current == "1'b1" else 0
                    stack.pop()
                    continue
                if current not in self.driver:
                    raise ValueError(f"net {current} has no driver")
                name, pin = self.driver[current]
                master, pins = self.instances[name]
                missing = [bits[0] for input_pin, bits in pins.items()
                           if input_pin in self.cells[master]["inputs"] and bits[0] not in result]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {input_pin: result[bits[0]] for input_pin, bits in pins.items()
                          if input_pin in self.cells[master]["inputs"]}
                result[current] = eval(self.function(master, pin), {}, inputs) & mask
                stack.pop()
            return result[net]

        chosen = self.endpoints if endpoints is None else {endpoint: self.endpoints[endpoint] for endpoint in endpoints}
        return {endpoint: value(net) for endpoint, net in chosen.items()}

    def cone(self, net, cells, stops=()):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.sources or current.startswith("1'b") or current in stops:
                continue
            name, pin = self.driver[current]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.instances[name]
            for input_pin in self.cells[master]["inputs"]:
                if input_pin in pins:
                    stack.extend(pins[input_pin])


def random_word(key, round_index, density):
    generator = random.Random(zlib.crc32(f"{key}/{round_index}".encode()))
    word = 0
    for _ in range(WIDTH // 64):
        chunk = 0
        for bit in range(64):
            if generator.random() < density:
                chunk |= 1 << bit
        word = (word << 64) | chunk
    return word


def automatic_registers(design):
    return [name for name, (master, pins) in design.instances.items()
            if re.fullmatch(r"_\d+_", name) and master in design.cells and design.cells[master]["sequential"]]


def fanout(design, name, automatic):
    """the named endpoints that a register's outputs reach through logic"""
    master, pins = design.instances[name]
    stack = [bits[0] for pin, bits in pins.items() if pin in design.cells[master]["outputs"]]
    seen = set()
    reached = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in design.loads.get(net, []):
            load_master = design.instances[load][0]
            cell = design.cells.get(load_master)
            if cell is None or cell["sequential"]:
                if load not in automatic:
                    reached.add(f"{load}/{pin}")
                continue
            for output in cell["outputs"]:
                stack.extend(design.instances[load][1].get(output, []))
    for bit, direction in design.ports.items():
        if direction == "output" and bit in seen:
            reached.add(f"port/{bit}")
    return tuple(sorted(reached))


def refine(design, automatic):
    """Labels of numbered registers from their fan-in, refined until the classes stop splitting:
    named sources take fixed random words, numbered registers the words of their labels."""
    labels = {name: "start" for name in automatic}
    inputs = {}
    for name in automatic:
        master, pins = design.instances[name]
        inputs[name] = [f"{name}/{pin}" for pin in design.cells[master]["inputs"] if pin.lower() not in ("clk", "clock")]
    numbered = {}
    for net, key in design.sources.items():
        register = key.split("/")[0]
        if register in labels:
            numbered[net] = register
    words = {}
    while True:
        values = {}
        for net, key in design.sources.items():
            label = labels[numbered[net]] + key.split("/", 1)[1] if net in numbered else key
            if label not in words:
                words[label] = random_word(label, 0, 0.5)
            values[net] = words[label]
        result = design.simulate(values, [endpoint for name in automatic for endpoint in inputs[name]])
        refined = {name: f"{zlib.crc32(repr((labels[name], [result[e] for e in inputs[name]])).encode()):08x}"
                   for name in automatic}
        if len(set(refined.values())) == len(set(labels.values())):
            return refined
        labels = refined


def smt_expression(expression, inputs):
    node = ast.parse(expression, mode="eval").body

    def walk(item):
        if isinstance(item, ast.Name):
            return inputs[item.id]
        if isinstance(item, ast.UnaryOp) and isinstance(item.op, ast.Invert):
            return f"(not {walk(item.operand)})"
        if isinstance(item, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(item.op)]
            return f"({operator} {walk(item.left)} {walk(item.right)})"
        raise ValueError(f"unsupported expression {expression}")

    return walk(node)


def smt_cone(design, prefix, nets, definitions, sources):
    """definitions of every net in the fan-in of nets, in order, as SMT-LIB functions"""
    stack = list(nets)
    order = []
    seen = set()
    while stack:
        net = stack[-1]
        if net in seen:
            stack.pop()
            continue
        if net in design.sources or net.startswith("1'b"):
            seen.add(net)
            stack.pop()
            continue
        name, pin = design.driver[net]
        master, pins = design.instances[name]
        missing = [bits[0] for input_pin, bits in pins.items()
                   if input_pin in design.cells[master]["inputs"] and bits[0] not in seen]
        if missing:
            stack.extend(missing)
            continue
        seen.add(net)
        stack.pop()
        order.append(net)

    def term(net):
        if net.startswith("1'b"):
            return "true" if net == "1'b1" else "false"
        if net in design.sources:
            key = design.sources[net]
            symbol = f"|s {key}|"
            sources.add(symbol)
            return symbol
        return f"|{prefix} {net}|"

    for net in order:
        if (prefix, net) in definitions:
            continue
        name, pin = design.driver[net]
        master, pins = design.instances[name]
        inputs = {input_pin: term(bits[0]) for input_pin, bits in pins.items()
                  if input_pin in design.cells[master]["inputs"]}
        definitions[(prefix, net)] = f"(define-fun |{prefix} {net}| () Bool " \
            f"{smt_expression(python_expression(design.cells[master]['outputs'][pin]), inputs)})"
    return term


def prove(old, new, endpoints):
    """endpoints whose next state the solver shows to differ; an undecided one counts as differing"""
    definitions = {}
    sources = set()
    old_term = smt_cone(old, "o", [old.endpoints[e] for e in endpoints], definitions, sources)
    new_term = smt_cone(new, "n", [new.endpoints[e] for e in endpoints], definitions, sources)
    checks = [f"(push) (assert (not (= {old_term(old.endpoints[endpoint])} {new_term(new.endpoints[endpoint])})))"
              f" (check-sat) (pop)" for endpoint in endpoints]
    lines = [f"(declare-const {symbol} Bool)" for symbol in sorted(sources)]
    lines += list(definitions.values()) + checks
    result = subprocess.run(["z3", "-in", "-T:1800"], input="\n".join(lines), capture_output=True, text=True)
    answers = result.stdout.splitlines()
    if any(answer not in ("sat", "unsat") for answer in answers):
        sys.exit(f"cones: z3 answered {sorted(set(answers) - {'sat', 'unsat'})[:3]}")
    if len(answers) != len(endpoints):
        sys.exit(f"cones: z3 gave {len(answers)} answers for {len(endpoints)} endpoints: {result.stderr[:400]}")
    return {endpoint for endpoint, answer in zip(endpoints, answers) if answer != "unsat"}


def solve(lines, count):
    result = subprocess.run(["z3", "-in", "-T:1800"], input="\n".join(lines), capture_output=True, text=True)
    answers = result.stdout.splitlines()
    if any(answer not in ("sat", "unsat") for answer in answers):
        sys.exit(f"cones: z3 answered {sorted(set(answers) - {'sat', 'unsat'})[:3]}")
    if len(answers) != count:
        sys.exit(f"cones: z3 gave {len(answers)} answers for {count} checks: {result.stderr[:400]}")
    return answers


BUFFER = re.compile(r"^(BUF|HB)")


def reuse(database, new, cone, roots):
    """new cone net -> database net proved equal, for the nets at which the cones can stop"""
    outputs = set()
    for name in cone:
        master, pins = new.instances[name]
        for pin in new.cells[master]["outputs"]:
            outputs.update(pins.get(pin, []))
    logic = [net for net, (name, pin) in database.driver.items()
             if net not in database.sources and database.instances[name][0] in database.cells]
    keys = sorted(set(database.sources.values()) | set(new.sources.values()))
    signatures = {}
    for round_index, density in enumerate(DENSITIES):
        words = {key: random_word(key, round_index, density) for key in keys}
        for design, nets, tag in ((database, logic, "d"), (new, sorted(outputs), "n")):
            endpoints = design.endpoints
            design.endpoints = {net: net for net in nets}
            values = design.simulate({net: words[key] for net, key in design.sources.items()})
            design.endpoints = endpoints
            for net, value in values.items():
                signatures[(tag, net)] = signatures.get((tag, net), ()) + (value,)
    # logic outputs before buffer outputs, then by name
    groups = {}
    for net in sorted(logic, key=lambda net: (bool(BUFFER.match(database.instances[database.driver[net][0]][0])), net)):
        groups.setdefault(signatures[("d", net)], []).append(net)
    candidates = {net: groups.get(signatures[("n", net)], [])[:8] for net in outputs}
    print(f"cones: {sum(1 for value in candidates.values() if value)} of {len(outputs)} cone nets have equal "
          f"values in the database's netlist")
    rejected = set()
    while True:
        chosen = {}
        stack = list(roots)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in new.sources or net.startswith("1'b"):
                continue
            seen.add(net)
            options = [other for other in candidates.get(net, []) if (net, other) not in rejected]
            if options:
                chosen[net] = options
                continue
            name, pin = new.driver[net]
            master, pins = new.instances[name]
            for input_pin in new.cells[master]["inputs"]:
                stack.extend(pins.get(input_pin, []))
        definitions = {}
        sources = set()
        pairs = [(net, other) for net, options in sorted(chosen.items()) for other in options]
        new_term = smt_cone(new, "n", [net for net, _ in pairs], definitions, sources)
        database_term = smt_cone(database, "d", [other for _, other in pairs], definitions, sources)
        checks = [f"(push) (assert (not (= {new_term(net)} {database_term(other)}))) (check-sat) (pop)"
                  for net, other in pairs]
        lines = [f"(declare-const {symbol} Bool)" for symbol in sorted(sources)]
        answers = solve(lines + list(definitions.values()) + checks, len(pairs))
        proved = {}
        for (net, other), answer in zip(pairs, answers):
            if answer == "unsat":
                proved.setdefault(net, other)
            else:
                rejected.add((net, other))
        failed = [net for net in chosen if net not in proved]
        print(f"cones: {len(chosen)} nets at the cones' edge, {len(proved)} proved equal to a database net, "
              f"{len(failed)} not")
        if not failed:
            return proved
        for net in failed:
            candidates[net] = []


def main():
    old_path, new_path, database_path, out_path = sys.argv[1:5]
    cells = liberty_cells(sys.argv[5:])
    old = Design(old_path, cells)

    # Registers that synthesis names by number (single-bit copies of one register, kept apart)
    # are matched by the named registers and ports that each one drives; copies that drive the
    # same ones are matched in the order in which the netlists list them.
    new = Design(new_path, cells)
    old_automatic = automatic_registers(old)
    new_automatic = automatic_registers(new)
    if len(old_automatic) != len(new_automatic):
        sys.exit(f"cones: {len(old_automatic)} numbered registers in the old netlist, {len(new_automatic)} in the new")
    old_labels = refine(old, old_automatic)
    new_labels = refine(new, new_automatic)
    groups = {}
    for name in old_automatic:
        groups.setdefault((old_labels[name], fanout(old, name, set(old_automatic))), [[], []])[0].append(name)
    for name in new_automatic:
        groups.setdefault((new_labels[name], fanout(new, name, set(new_automatic))), [[], []])[1].append(name)
    print(f"cones: numbered registers fall into {len(groups)} classes")
    renamed = {}
    for signature, (old_names, new_names) in groups.items():
        if len(old_names) != len(new_names):
            sys.exit(f"cones: numbered registers driving {signature[:3]} differ in number between the netlists")
        renamed.update(zip(new_names, old_names))
    new = Design(new_path, cells, renamed)
    print(f"cones: {len(renamed)} numbered registers matched in order")
    differing = set()
    common = sorted(set(old.endpoints) & set(new.endpoints))
    keys = sorted(set(old.sources.values()) | set(new.sources.values()))
    for round_index, density in enumerate(DENSITIES):
        words = {key: random_word(key, round_index, density) for key in keys}
        old_values = old.simulate({net: words[key] for net, key in old.sources.items()})
        new_values = new.simulate({net: words[key] for net, key in new.sources.items()})
        for endpoint in common:
            if old_values[endpoint] != new_values[endpoint]:
                differing.add(endpoint)
        print(f"cones: round {round_index} at density {density}: {len(differing)} endpoints differ")
    # The control unit holds the registers that decode the register map; a decoded address is one
    # pattern in thousands, so random words can miss it there. Each of its endpoints goes to the
    # solver.
    control = [endpoint for endpoint in common if endpoint.startswith(CONTROL_PREFIX)]
    proved = prove(old, new, control)
    print(f"cones: {len(control)} endpoints under {CONTROL_PREFIX} proved, {len(proved)} differ")
    missed = proved - differing
    differing |= proved
    print(f"cones: the solver adds {len(missed)} endpoints that the simulation missed")
    added = sorted(set(new.endpoints) - set(old.endpoints))
    removed = sorted(set(old.endpoints) - set(new.endpoints))
    if removed:
        sys.exit(f"cones: endpoints of the old netlist missing in the new one: {removed[:10]}")
    changed = sorted(differing) + added
    for endpoint in changed:
        if endpoint.startswith("port/"):
            sys.exit(f"cones: output port {endpoint} changes; the import handles register inputs only")

    full = set()
    for endpoint in changed:
        new.cone(new.endpoints[endpoint], full)
    database = Design(database_path, cells)
    reused = reuse(database, new, full, [new.endpoints[endpoint] for endpoint in changed])
    cone = set()
    for endpoint in changed:
        new.cone(new.endpoints[endpoint], cone, reused)
    print(f"cones: {len(full)} cells in the full cones, {len(cone)} after {len(reused)} nets of the database are taken")
    registers = sorted({endpoint.split("/")[0] for endpoint in added})
    nets = set()
    for name in cone:
        for bits in new.instances[name][1].values():
            nets.update(bits)
    for endpoint in changed:
        nets.add(new.endpoints[endpoint])
    boundary = {}
    for net in sorted(nets):
        if net.startswith("1'b"):
            boundary[net] = {"kind": "constant", "value": int(net[-1])}
        elif net in new.sources:
            source = new.sources[net]
            boundary[net] = {"kind": "port" if source.startswith("port/") else "pin", "name": source.split("/", 1)[1]
                             if source.startswith("port/") else source}
        elif net in reused:
            boundary[net] = {"kind": "net", "name": reused[net]}
    report = {
        "changed": [{"endpoint": endpoint, "net": new.endpoints[endpoint]} for endpoint in changed],
        "new_registers": [{"name": name, "master": new.instances[name][0],
                           "pins": {pin: bits[0] for pin, bits in new.instances[name][1].items()}}
                          for name in registers],
        "cells": [{"name": name, "master": new.instances[name][0],
                   "pins": {pin: bits[0] for pin, bits in new.instances[name][1].items()}} for name in sorted(cone)],
        "boundary": boundary,
    }
    json.dump(report, open(out_path, "w"), indent=1)
    masters = {}
    for name in cone:
        masters[new.instances[name][0]] = masters.get(new.instances[name][0], 0) + 1
    print(f"cones: {len(differing)} endpoints differ, {len(added)} new, {len(registers)} new registers, "
          f"{len(cone)} cone cells, {len(boundary)} boundary nets")
    for endpoint in changed:
        print(f"cones: endpoint {endpoint}")


if __name__ == "__main__":
    main()
