"""Lists the nets whose routed wires differ between two DEF files, and the cells of the first
whose pins changed nets, one name a line.

python3 eco/wire_changes.py START.def FINAL.def OUT.txt

Only signal and clock nets are compared (the NETS section); supply wiring is compared by the
frozen check itself. A net that exists in one file alone is listed too. Wires are compared as
sets of segments, since the router may write the same segments in another order.
"""
import re
import sys


def routes(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    result = {}
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = entry.split(None, 1)[0]
        routed = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b(.*?)(;\s*$|\+ (?!ROUTED|FIXED|COVER|NOSHIELD|NEW))",
                           entry, re.S)
        wiring = " ".join(routed.group(2).split()) if routed else ""
        segments = tuple(sorted(segment.strip() for segment in re.split(r"\bNEW\b", wiring)))
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0])
        plain = name.replace("\\[", "[").replace("\\]", "]")
        result[plain] = (segments, [(cell.replace("\\[", "[").replace("\\]", "]"), pin) for cell, pin in pins])
    return result


def main():
    start_file, final_file, out_file = sys.argv[1:4]
    start = routes(start_file)
    final = routes(final_file)
    changed = sorted(name for name in set(start) | set(final)
                     if (start.get(name) or ((),))[0] != (final.get(name) or ((),))[0])
    connections = {}
    for label, nets in (("start", start), ("final", final)):
        for net, (segments, pins) in nets.items():
            for cell, pin in pins:
                if cell != "PIN":
                    connections.setdefault(cell, {}).setdefault(pin, {})[label] = net
    rewired = sorted(cell for cell, pins in connections.items()
                     if all("start" in nets for nets in pins.values())
                     and any(nets.get("start") != nets.get("final") for nets in pins.values())
                     and any("final" in nets for nets in pins.values()))
    open(out_file, "w").write("".join(f"{name}\n" for name in changed + rewired))
    print(f"wire_changes: {len(changed)} of {len(start)} nets differ, {len(rewired)} cells of the start changed nets")


if __name__ == "__main__":
    main()
