"""Writes the except list of the [frozen] table in signoff/xbar_eco1.toml from the ECO's own record.

python3 eco/frozen_except.py build/eco1 build/flow/scan_chains.json signoff/xbar_eco1.toml [ROUTED_NETS]

Cells that the ECO added or removed, registers whose inputs it rewired (the changed registers and
the flop after the new scan segment), and every net whose wires it removed and routed again. The
new cells and nets are named eco1_*, so one pattern covers them. ROUTED_NETS, a file with one net
name a line, adds nets whose wires the detailed router changed beyond those.
"""
import json
import re
import sys


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def main():
    eco, released_chains, toml_file = sys.argv[1:4]
    changes = json.load(open(f"{eco}/changes.json"))
    cones = json.load(open(f"{eco}/cones.json"))
    before = {chain[0]: chain[3] for chain in json.load(open(released_chains))}
    after = {chain[0]: chain[3] for chain in json.load(open(f"{eco}/scan_chains.json"))}

    names = {"eco1_*"}
    names.update(plain(name) for name in changes["added"] if not name.startswith("eco1_"))
    names.update(plain(name) for name in changes["removed"])
    names.update(change["endpoint"].rsplit("/", 1)[0] for change in cones["changed"])
    for number, flops in after.items():
        for index, name in enumerate(flops[1:], 1):
            if name in before[number] and flops[index - 1] not in before[number]:
                names.add(name)
    names.update(plain(name) for name in changes["rerouted"] if not name.startswith("eco1_"))
    if len(sys.argv) > 4:
        names.update(line.strip() for line in open(sys.argv[4]) if line.strip())

    ordered = sorted(names)
    lines = ["except = ["]
    for start in range(0, len(ordered), 4):
        lines.append("  " + ", ".join(json.dumps(name) for name in ordered[start:start + 4]) + ",")
    lines.append("]")
    block = "\n".join(lines)
    text = open(toml_file).read()
    pattern = re.compile(r"^except = \[\n.*?^\]$", re.S | re.M)
    if pattern.search(text):
        text = pattern.sub(lambda match: block, text, count=1)
    else:
        text = text.replace("\n[frozen]\n", "\n[frozen]\n" + block + "\n", 1)
    open(toml_file, "w").write(text)
    print(f"frozen_except: {len(ordered)} names written to {toml_file}")


if __name__ == "__main__":
    main()
