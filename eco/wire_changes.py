"""Lists the nets whose routed wires differ between two DEF files, one name a line.

python3 eco/wire_changes.py START.def FINAL.def OUT.txt

Only signal and clock nets are compared (the NETS section); supply wiring is compared by the
frozen check itself. A net that exists in one file alone is listed too.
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
        result[name.replace("\\[", "[").replace("\\]", "]")] = wiring
    return result


def main():
    start_file, final_file, out_file = sys.argv[1:4]
    start = routes(start_file)
    final = routes(final_file)
    changed = sorted(name for name in set(start) | set(final) if start.get(name) != final.get(name))
    open(out_file, "w").write("".join(f"{name}\n" for name in changed))
    print(f"wire_changes: {len(changed)} of {len(start)} nets differ")


if __name__ == "__main__":
    main()
