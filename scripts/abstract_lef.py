import argparse
import collections
import sys


def parse(path):
    head = []
    tail = []
    pins = collections.defaultdict(list)
    uses = {}
    shapes = collections.defaultdict(list)
    size = None
    section = "head"
    pin = layer = None
    for line in open(path):
        words = line.split()
        if section == "head":
            if words[:1] == ["OBS"]:
                section = "obstructions"
                continue
            head.append(line)
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["USE"] and pin:
                uses[pin] = words[1]
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and pin:
                pins[pin].append((layer, tuple(map(float, words[1:5]))))
            elif words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
        elif section == "obstructions":
            if words[:1] == ["END"]:
                section = "tail"
                continue
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes[layer].append(tuple(map(float, words[1:5])))
            elif words:
                sys.exit(f"abstract_lef: unexpected '{line.strip()}' among the obstructions of {path}")
        else:
            tail.append(line)
    if size is None:
        sys.exit(f"abstract_lef: no SIZE in {path}")
    return head, tail, pins, uses, shapes, size


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(rect, window):
    return (max(rect[0], window[0]), max(rect[1], window[1]), min(rect[2], window[2]), min(rect[3], window[3]))


def subtract(rects, window):
    result = []
    for rect in rects:
        if not overlap(rect, window):
            result.append(rect)
            continue
        x0, y0, x1, y1 = rect
        wx0, wy0, wx1, wy1 = clip(window, rect)
        pieces = [(x0, y0, x1, wy0), (x0, wy1, x1, y1), (x0, wy0, wx0, wy1), (wx1, wy0, x1, wy1)]
        result.extend(piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1])
    return result


def edge_strips(pins, uses, size, clearance):
    """Windows along the die edges that have signal pins, per layer."""
    width, height = size
    spans = collections.defaultdict(list)
    for name, shapes in pins.items():
        if uses.get(name) in ("POWER", "GROUND"):
            continue
        for layer, (x0, y0, x1, y1) in shapes:
            if x0 <= 0:
                spans[layer, "west"].append((y0, y1, x1))
            elif x1 >= width:
                spans[layer, "east"].append((y0, y1, width - x0))
            elif y0 <= 0:
                spans[layer, "south"].append((x0, x1, y1))
            elif y1 >= height:
                spans[layer, "north"].append((x0, x1, height - y0))
            else:
                sys.exit(f"abstract_lef: pin {name} is not on the die edge")
    strips = collections.defaultdict(list)
    for (layer, edge), found in spans.items():
        low = max(0.0, min(span[0] for span in found) - clearance)
        depth = max(span[2] for span in found) + clearance
        high = {"west": height, "east": height, "south": width, "north": width}[edge]
        high = min(high, max(span[1] for span in found) + clearance)
        strips[layer].append({
            "west": (0.0, low, depth, high),
            "east": (width - depth, low, width, high),
            "south": (low, 0.0, high, depth),
            "north": (low, height - depth, high, height),
        }[edge])
    return strips


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Abstract LEF from write_abstract_lef's shape-for-shape output")
    parser.add_argument("--keepout", nargs=4, type=float, action="append", default=[],
                        metavar=("X0", "Y0", "X1", "Y1"), help="area in microns left to the top")
    parser.add_argument("--clearance", type=float, default=1.0,
                        help="microns past the deepest pin that each pin strip reaches")
    parser.add_argument("shapes", help="write_abstract_lef -bloat_factor 0 output")
    parser.add_argument("abstract", help="abstract LEF to write")
    arguments = parser.parse_args()

    head, tail, pins, uses, shapes, size = parse(arguments.shapes)
    die = (0.0, 0.0) + size
    strips = edge_strips(pins, uses, size, arguments.clearance)
    pin_shapes = collections.defaultdict(list)
    supply_layers = set()
    for name, found in pins.items():
        for layer, rect in found:
            pin_shapes[layer].append(rect)
            if uses.get(name) in ("POWER", "GROUND"):
                supply_layers.add(layer)

    # OBSTRUCTIONS
    # A layer with supply pins keeps its shapes one by one, so that the top can
    # land on the straps and route between them. Any other layer is one
    # obstruction over the die, except in the open areas, where it shows the
    # block's own shapes. No obstruction covers a pin.
    obstructions = {}
    for layer, rects in shapes.items():
        if layer in supply_layers:
            kept = rects
            kind = "shapes"
        else:
            windows = [tuple(box) for box in arguments.keepout] + strips.get(layer, [])
            kept = [die]
            for window in windows:
                kept = subtract(kept, window)
            whole = len(kept)
            inside = set()
            for rect in rects:
                for window in windows:
                    if overlap(rect, window):
                        inside.add(clip(rect, window))
            kept = kept + sorted(inside)
            kind = f"die in {whole} pieces, {len(inside)} shapes in {len(windows)} open areas"
        for pin in pin_shapes.get(layer, []):
            kept = subtract(kept, pin)
        obstructions[layer] = kept
        print(f"abstract_lef: {layer}: {len(kept)} rectangles ({kind})")

    with open(arguments.abstract, "w") as stream:
        stream.writelines(head)
        stream.write("  OBS\n")
        for layer, rects in obstructions.items():
            stream.write(f"    LAYER {layer} ;\n")
            for rect in rects:
                stream.write("     RECT  " + " ".join(number(value) for value in rect) + " ;\n")
        stream.write("  END\n")
        stream.writelines(tail)


if __name__ == "__main__":
    main()
