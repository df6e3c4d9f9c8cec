"""A design file for the project root that points at the files of a copy.

usage: design_paths.py DESIGN_JSON PREFIX OUT_JSON
"""
import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    path, prefix, out = sys.argv[1:]
    design = json.load(open(path))

    def moved(name):
        return f"{prefix}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design.get("inc") or []]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name) for name in bench.get(key) or []]
    # The bench reads its command streams from the copy.
    cases = [name for name in bench.get("data") or [] if name.endswith("tests/cases")]
    if cases:
        bench["plusargs"] = [f"{entry} +cases={cases[0]}" for entry in bench["plusargs"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
