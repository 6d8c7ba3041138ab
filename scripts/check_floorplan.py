"""Holds a placed database and the flow's settings to the floorplan and scan targets.

Run inside OpenROAD's Python: openroad -python -no_init -exit scripts/check_floorplan.py EXPECT.json DB.odb
Every failure is printed, and the exit status is 1 if there is any, or if a check cannot run.
"""

import fnmatch
import json
import math
import re
import sys
import tomllib

import odb


failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def microns(value, dbu):
    return value / dbu


def synthesised_area(report):
    with open(report) as stream:
        for line in stream:
            found = re.search(r"Chip area for module '\\xbar':\s+([0-9.eE+]+)", line)
            if found:
                return float(found.group(1))
    raise RuntimeError(f"{report}: no chip area line")


def layer_range(settings, name):
    with open(settings) as stream:
        text = stream.read()
    found = re.search(rf"^set {name} (M\d+)-(M\d+)$", text, re.MULTILINE)
    if not found:
        raise RuntimeError(f"{settings}: no '{name}' setting")
    return found.group(1), found.group(2)


def layer_number(name):
    return int(name.lstrip("M"))


def main(expect_path, database):
    with open(expect_path) as stream:
        expect = json.load(stream)

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    die_width = microns(die.dx(), dbu)
    die_height = microns(die.dy(), dbu)
    core_width = microns(core.dx(), dbu)
    core_height = microns(core.dy(), dbu)

    # outline
    start = synthesised_area(expect["synth_report"]) / (core_width * core_height)
    low, high = expect["utilization"]
    check(low <= start <= high, f"starting utilization {start:.3f} (synthesised cells and macros over the core) within {low} to {high}")
    aspect = core_width / core_height
    low, high = expect["aspect"]
    check(low <= aspect <= high, f"core aspect {aspect:.3f} (east-west over north-south) within {low} to {high}")

    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]
    placed_area = sum(microns(inst.getMaster().getWidth(), dbu) * microns(inst.getMaster().getHeight(), dbu) for inst in insts)
    print(f"info  placed utilization {placed_area / (core_width * core_height):.3f}, die {die_width:.2f} x {die_height:.2f} um")

    # macros
    for master, rule in expect["macros"].items():
        group = [inst for inst in macros if inst.getMaster().getName() == master]
        check(len(group) == rule["count"], f"{len(group)} {master} macros, {rule['count']} expected")
        for inst in group:
            box = inst.getBBox()
            orientation = inst.getOrient()
            check(orientation in rule["orientations"], f"{inst.getName()} orientation {orientation} in {rule['orientations']}")
            check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} fixed ({inst.getPlacementStatus()})")
            inside = box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
            check(inside, f"{inst.getName()} inside the core")
            if "west_of_um" in rule:
                edge = microns(box.xMax() - core.xMin(), dbu)
                check(edge <= rule["west_of_um"], f"{inst.getName()} ends {edge:.2f} um from the west core edge (at most {rule['west_of_um']})")
        if "pair_channel_um" in rule:
            ordered = sorted(group, key=lambda inst: inst.getBBox().xMin())
            for west, east in zip(ordered[0::2], ordered[1::2]):
                channel = microns(east.getBBox().xMin() - west.getBBox().xMax(), dbu)
                facing = west.getOrient() == "MY" and east.getOrient() == "R0"
                check(facing and channel >= rule["pair_channel_um"],
                      f"{west.getName()} and {east.getName()} face a channel of {channel:.2f} um (at least {rule['pair_channel_um']})")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            overlap = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
            check(not overlap, f"{first.getName()} clear of {second.getName()}")

    # keep-outs around the macros
    halo = round(expect["halo_um"] * dbu)
    intruders = []
    for macro in macros:
        box = macro.getBBox()
        for inst in cells:
            cell = inst.getBBox()
            if cell.xMin() < box.xMax() + halo and box.xMin() - halo < cell.xMax() and cell.yMin() < box.yMax() + halo and box.yMin() - halo < cell.yMax():
                intruders.append(f"{inst.getName()} near {macro.getName()}")
    check(not intruders, f"no standard cell within {expect['halo_um']} um of a macro ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")

    # pin sides
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            sides[bterm.getName()] = ("unplaced", None, None)
            continue
        box = boxes[0]
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
        side = min(distances, key=distances.get)
        sides[bterm.getName()] = (side, x, box.getTechLayer().getName())
    for side, patterns in expect["pin_sides"].items():
        for pattern in patterns:
            names = [name for name in sides if fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]"))]
            wrong = [name for name in names if sides[name][0] != side]
            check(names and not wrong, f"{len(names)} pins {pattern} on the {side} edge" + (f", {len(wrong)} elsewhere (first {wrong[0]} on {sides[wrong[0]][0]})" if wrong else ""))
    for pattern, spread in expect["pin_spread_um"].items():
        xs = [sides[name][1] for name in sides if fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]")) and sides[name][1] is not None]
        width = microns(max(xs) - min(xs), dbu) if xs else 0.0
        in_band = bool(xs) and min(xs) >= die.xMax() - expect["east_band_fraction"] * die.dx()
        check(width >= spread and in_band, f"pins {pattern} spread over {width:.2f} um (at least {spread}) in the east band")

    # routing layers
    settings = expect["flow_settings"]
    first, top = layer_range(settings, "signal_layers")
    clock_first, clock_top = layer_range(settings, "clock_layers")
    with open(expect["limits"], "rb") as stream:
        limits = tomllib.load(stream)
    check(top == expect["signal_top_layer"] == limits["routing"]["top_layer"],
          f"flow signal layers end at {top}, clock layers at {clock_top}, specification top layer {limits['routing']['top_layer']}")
    check(layer_number(clock_top) <= layer_number(top), f"clock layers {clock_first}-{clock_top} within the signal layers")
    high_pins = [name for name, (side, x, layer) in sides.items() if layer and layer_number(layer) > layer_number(expect["signal_top_layer"])]
    check(not high_pins, f"no signal pin above {expect['signal_top_layer']} ({len(high_pins)} found)")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        supply_layers.add(wire.getTechLayer().getName())
    for layer in expect["supply_layers"]:
        check(layer in supply_layers, f"supply straps on {layer}")

    # scan
    plain = [inst.getName() for inst in cells if re.match(r"DFFHQN", inst.getMaster().getName())]
    scan = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
    check(len(plain) == expect["plain_flops"], f"{len(plain)} flops without a scan twin, {expect['plain_flops']} expected; {len(scan)} scan flops")
    floating = [inst.getName() for inst in scan for pin in ("SE", "SI") if inst.findITerm(pin).getNet() is None]
    check(not floating, f"every scan flop has SE and SI connected ({len(floating)} open)")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main(*sys.argv[1:3]) if len(sys.argv) == 3 else None
        if status is None:
            print("usage: check_floorplan.py EXPECT.json DB.odb")
            status = 1
    except Exception as error:
        print(f"FAIL  check could not run: {error}")
        status = 1
    sys.exit(status)
