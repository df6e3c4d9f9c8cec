"""Liberty library of the spare kinds that logic may be mapped to.

usage: spare_liberty.py OUT_LIB CELL[,CELL...] LIBERTY...

The header (units and table templates) comes from the first file; each named
cell is copied from whichever file holds it.
"""
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_groups(text):
    """Cell name to its whole group, braces matched."""
    groups = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    groups[match.group(1)] = text[match.start():position + 1]
                    break
    return groups


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    out, wanted, paths = sys.argv[1], sys.argv[2].split(","), sys.argv[3:]
    texts = [read_text(path) for path in paths]
    first = texts[0]
    header = first[:re.search(r"^\s*cell\s*\(", first, re.M).start()]
    found = {}
    for text in texts:
        for name, group in cell_groups(text).items():
            if name in wanted:
                found.setdefault(name, group)
    missing = [name for name in wanted if name not in found]
    if missing:
        sys.exit(f"cells not found: {missing}")
    with open(out, "w") as handle:
        handle.write(header)
        for name in wanted:
            handle.write(found[name] + "\n")
        handle.write("}\n")


if __name__ == "__main__":
    main()
