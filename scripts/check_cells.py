"""Holds a database to the hold-buffer and threshold-voltage targets, and reports utilization.

Run inside OpenROAD's Python: openroad -python -no_init -exit scripts/check_cells.py DB
DB is an .odb, or a DEF, which is read with the kit's LEFs. Every failure is printed, and
the exit status is 1 if there is any, or if the check cannot run.
"""

import os
import re
import sys

import odb


# limits of the specification (Plan, section Targets)
HOLD_BUFFER_AREA_PCT = 8.0    # under, functional and shift hold together
SLVT_CELL_PCT = 32.0          # at most

# Hold repair names its buffers hold<number> (OpenROAD repair_timing -hold), and delay
# cells of the HB family serve only hold repair in this design.
HOLD_NAME = re.compile(r"hold\d*(_|$)")
HOLD_MASTER = re.compile(r"HB\d")

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")

KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeram_256x128.lef",
]

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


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


def area(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def leaf_name(inst):
    return inst.getName().replace("\\", "").rsplit("/", 1)[-1]


def main(path):
    block = load(path)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area <= 0:
        raise RuntimeError(f"{path}: no core area (no rows)")

    # cells by kind
    cells, taps, macros = [], [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            macros.append(inst)
        elif kind == "CORE_WELLTAP":
            taps.append(inst)
        elif kind in PHYSICAL_TYPES or master.getName().startswith(("DECAP", "FILLER")):
            continue
        else:
            cells.append(inst)
    if not cells:
        raise RuntimeError(f"{path}: no standard cells")
    cell_area = sum(area(inst, dbu) for inst in cells)
    print(f"info  {len(cells)} standard cells of {cell_area:.1f} um2, {len(taps)} taps, {len(macros)} macros, "
          f"core {core_area:.1f} um2")

    # hold buffers
    hold = [inst for inst in cells if HOLD_NAME.match(leaf_name(inst)) or HOLD_MASTER.match(inst.getMaster().getName())]
    hold_area = sum(area(inst, dbu) for inst in hold)
    hold_pct = 100.0 * hold_area / cell_area
    delay_cells = sum(1 for inst in hold if HOLD_MASTER.match(inst.getMaster().getName()))
    check(hold_pct < HOLD_BUFFER_AREA_PCT,
          f"hold buffers {len(hold)} ({delay_cells} HB delay cells), {hold_area:.1f} um2, "
          f"{hold_pct:.2f}% of standard-cell area (under {HOLD_BUFFER_AREA_PCT}%)")

    # threshold voltage mix
    flavours = {"SL": 0, "L": 0, "R": 0}
    for inst in cells:
        found = FLAVOUR.search(inst.getMaster().getName())
        if not found:
            raise RuntimeError(f"{inst.getName()}: master {inst.getMaster().getName()} has no threshold voltage suffix")
        flavours[found.group(1)] += 1
    slvt_pct = 100.0 * flavours["SL"] / len(cells)
    check(slvt_pct <= SLVT_CELL_PCT,
          f"SLVT {flavours['SL']} of {len(cells)} cells, {slvt_pct:.2f}% (at most {SLVT_CELL_PCT}%); "
          f"LVT {flavours['L']}, RVT {flavours['R']}")

    # utilization, a figure only
    used = cell_area + sum(area(inst, dbu) for inst in taps + macros)
    print(f"info  utilization {100.0 * used / core_area:.2f}% (cells, taps and macros over the core)")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        if len(sys.argv) != 2:
            print("usage: check_cells.py DB")
            status = 1
        else:
            status = main(sys.argv[1])
    except Exception as error:
        print(f"FAIL  check could not run: {error}")
        status = 1
    sys.exit(status)
