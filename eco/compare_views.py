"""Compares the hand-off views of two builds and prints what changed in each.

python3 eco/compare_views.py build/flow/views build/eco1/views

Abstract and constraints line by line, the netlist's ports and cells, and every Liberty table by
pin, related pin, timing type and table, with the largest difference in ps.
"""
import re
import sys
from pathlib import Path


def liberty_tables(path):
    text = Path(path).read_text()
    tables = {}
    for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        name = pin.group(1)
        end = text.find("\n    pin", pin.end())
        body = text[pin.end():end if end > 0 else len(text)]
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n {6}\}\n", body, re.S):
            block = timing.group(1)
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", block)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)", block)
            key = (name, related.group(1).strip() if related else "", kind.group(1).strip() if kind else "")
            for table in re.finditer(r"(\w+)\s*\(\s*\w+\s*\)\s*\{[^{}]*?values\s*\(([^)]*)\)", block, re.S):
                values = [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", table.group(2))]
                tables[key + (table.group(1),)] = values
    return tables


def lines(path):
    return [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]


def netlist(path):
    text = Path(path).read_text()
    header = re.search(r"module\s+xbar\s*\((.*?)\);", text, re.S).group(1)
    ports = sorted(p.strip() for p in header.split(","))
    cells = set(re.findall(r"^\s*\w+\s+(\\?\S+)\s*\(", text, re.M))
    return ports, cells


def main():
    old, new = Path(sys.argv[1]), Path(sys.argv[2])
    for name in ["xbar.lef", "xbar_func.sdc", "xbar_shift.sdc"]:
        a, b = lines(old / name), lines(new / name)
        print(f"{name}: {'identical' if a == b else f'{sum(x != y for x, y in zip(a, b)) + abs(len(a) - len(b))} lines differ'}")
    old_ports, old_cells = netlist(old / "xbar.v")
    new_ports, new_cells = netlist(new / "xbar.v")
    print(f"xbar.v: ports {'identical' if old_ports == new_ports else 'differ'}, "
          f"{len(new_cells - old_cells)} cells added, {len(old_cells - new_cells)} removed")
    for library in sorted(old.glob("xbar_*.lib")):
        a = liberty_tables(library)
        b = liberty_tables(new / library.name)
        if set(a) != set(b):
            print(f"{library.name}: arcs differ: {len(set(a) - set(b))} only in the first, {len(set(b) - set(a))} only in the second")
        moved = {}
        for key in set(a) & set(b):
            if len(a[key]) != len(b[key]):
                moved[key] = float("inf")
                continue
            difference = max(abs(x - y) for x, y in zip(a[key], b[key]))
            if difference > 0:
                moved[key] = difference
        worst = sorted(moved.items(), key=lambda item: -item[1])
        pins = sorted({key[0] for key, value in moved.items() if value > 0.5})
        print(f"{library.name}: {len(a)} tables, {len(moved)} moved, {len(pins)} pins with a table moved by over 0.5 ps"
              + (f", most {worst[0][1]:.2f} ps at {' '.join(worst[0][0])}" if worst else ""))
        if pins:
            print(f"  pins: {', '.join(pins[:12])}{' and more' if len(pins) > 12 else ''}")


if __name__ == "__main__":
    main()
