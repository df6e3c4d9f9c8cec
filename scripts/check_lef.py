import argparse
import collections
import os
import re
import sys

import klayout.db as db

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
# One database unit of the LEF, for coordinates that went through two writers
TOLERANCE = 0.001


def parse_lef(path):
    macro = {"pins": {}, "obstructions": collections.defaultdict(list)}
    pin = None
    layer = None
    in_obstructions = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"use": "SIGNAL", "shapes": []}
        elif keyword == "USE" and pin:
            macro["pins"][pin]["use"] = words[1]
        elif keyword == "OBS":
            in_obstructions = True
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = db.DBox(*map(float, words[1:5]))
            if in_obstructions:
                macro["obstructions"][layer].append(box)
            elif pin:
                macro["pins"][pin]["shapes"].append((layer, box))
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif keyword == "END" and in_obstructions and len(words) == 1:
            in_obstructions = False
    return macro


# The platform's own map, from its KLayout technology
def layer_map(flow_home):
    text = open(os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt")).read()
    lefdef = text[text.index("<lefdef>"):text.index("</lefdef>")]
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", lefdef)}


def config_value(name):
    for line in open(os.path.join(PROJECT, "flow", "config.mk")):
        found = re.match(rf"\s*export\s+{name}\s*[:?]?=\s*(\S+)", line)
        if found:
            return float(found.group(1))
    sys.exit(f"check_lef: no {name} in flow/config.mk")


def spoil(macro, how, keepout):
    """The deliberate faults that the check must catch."""
    if how == "keepout":
        macro["obstructions"]["M3"].append(keepout.enlarged(-1.0, -1.0))
        return "an M3 obstruction over the keep-out"
    name = next(name for name, pin in sorted(macro["pins"].items()) if pin["use"] == "SIGNAL")
    layer, box = macro["pins"][name]["shapes"][0]
    macro["pins"][name]["shapes"][0] = (layer, box.moved(0.0, 1.0) if box.left <= 0 else box.moved(1.0, 0.0))
    return f"pin {name} moved by 1 um along its edge"


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, passed, text, details=()):
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        for detail in list(details)[:10]:
            print(f"    {detail}")
        if len(details) > 10:
            print(f"    and {len(details) - 10} more")
        self.failed += not passed


def same(a, b):
    return all(abs(p - q) <= TOLERANCE for p, q in zip((a.left, a.bottom, a.right, a.top), (b.left, b.bottom, b.right, b.top)))


def region_of(boxes, dbu):
    region = db.Region()
    for box in boxes:
        region.insert(box.to_itype(dbu))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description="Checks the abstract LEF against the GDS")
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--spoil", choices=["keepout", "pin"],
                        help="check a deliberately wrong copy of the abstract, which must fail")
    arguments = parser.parse_args()

    macro = parse_lef(arguments.lef)
    names = layer_map(arguments.flow_home)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    report = Report()

    def gds_layer(name):
        return layout.find_layer(*names[name]) if name in names else None

    def gds_region(name, clip=None):
        index = gds_layer(name)
        if index is None:
            return db.Region()
        iterator = top.begin_shapes_rec(index)
        if clip is not None:
            iterator = top.begin_shapes_rec_overlapping(index, clip.to_itype(dbu))
        return db.Region(iterator)

    def labels(name):
        found = collections.defaultdict(list)
        index = gds_layer(name)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    found[shape.text_string].append(shape.text_dpos)
        return found

    # OUTLINE
    die = gds_region("DIEAREA").bbox().to_dtype(dbu)
    width, height = macro["size"]
    origin = macro.get("origin", (0.0, 0.0))
    report.item(abs(width - die.width()) <= TOLERANCE and abs(height - die.height()) <= TOLERANCE
                and abs(die.left + origin[0]) <= TOLERANCE and abs(die.bottom + origin[1]) <= TOLERANCE,
                f"outline: LEF SIZE {width:.3f} x {height:.3f} um, GDS die area {die.width():.3f} x {die.height():.3f} um at ({die.left:.3f}, {die.bottom:.3f})")

    # The floorplan's keep-out, from the core corner to the die edge
    margin = config_value("CORE_MARGIN_UM")
    side = config_value("KEEPOUT_UM")
    keepout = db.DBox(die.right - margin - side, die.top - margin - side, die.right, die.top)
    if arguments.spoil:
        print(f"SPOILED abstract: {spoil(macro, arguments.spoil, keepout)}")

    # SIGNAL PINS
    # A pin matches when its one LEF shape is the GDS pin shape under the label of its name.
    metal = sorted({layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]} | set(KEEPOUT_LAYERS))
    pin_shapes = {}
    text = {}
    for layer in metal:
        index = gds_layer(f"{layer}.PIN")
        pin_shapes[layer] = [shape.dbbox() for shape in top.shapes(index).each()] if index is not None else []
        for name, points in labels(f"{layer}.LABEL").items():
            for point in points:
                text.setdefault(name, []).append((layer, point))
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = []
    for name, pin in sorted(signals.items()):
        if len(pin["shapes"]) != 1:
            wrong.append(f"{name}: {len(pin['shapes'])} LEF shapes")
            continue
        layer, box = pin["shapes"][0]
        places = text.get(name, [])
        if not places:
            wrong.append(f"{name}: no GDS label")
            continue
        matched = False
        for label_layer, point in places:
            under = [shape for shape in pin_shapes[label_layer] if shape.contains(point)]
            if label_layer == layer and any(same(box, shape) for shape in under):
                matched = True
        if not matched:
            found = ", ".join(f"{label_layer} at ({point.x:.3f}, {point.y:.3f})" for label_layer, point in places)
            wrong.append(f"{name}: LEF {layer} {box}, GDS label {found}")
    matching = len(signals) - len(wrong)
    wrong += [f"{name}: GDS label with no LEF pin" for name in sorted(text) if name not in macro["pins"]]
    report.item(not wrong, f"signal pins: {matching} of {len(signals)} LEF pins on the layer and shape "
                f"of their GDS pin and label", wrong)

    # SUPPLY PINS
    # The GDS labels one strap of each supply; the other straps get their net from
    # the connectivity of M6, V6 and M7.
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = sorted({layer for pin in supplies.values() for layer, _ in pin["shapes"]})
    if supplies:
        extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        regions = {}
        for layer in supply_layers:
            number = int(layer[1:])
            for name in (layer, f"{layer}.PIN", f"M{number - 1}", f"V{number - 1}"):
                if name not in regions and gds_layer(name) is not None:
                    regions[name] = extractor.make_layer(gds_layer(name), name)
                    extractor.connect(regions[name])
            regions[f"{layer}.LABEL"] = extractor.make_text_layer(gds_layer(f"{layer}.LABEL"), f"{layer}.LABEL")
        for layer in supply_layers:
            number = int(layer[1:])
            below, cut = f"M{number - 1}", f"V{number - 1}"
            extractor.connect(regions[layer], regions[f"{layer}.PIN"])
            extractor.connect(regions[f"{layer}.PIN"], regions[f"{layer}.LABEL"])
            extractor.connect(regions[layer], regions[f"{layer}.LABEL"])
            if below in regions and cut in regions:
                extractor.connect(regions[below], regions[cut])
                extractor.connect(regions[cut], regions[layer])
                extractor.connect(regions[cut], regions[f"{layer}.PIN"])
        extractor.extract_netlist()
        gds_supply = collections.defaultdict(list)
        for layer in supply_layers:
            for shape in pin_shapes[layer]:
                net = extractor.probe_net(regions[f"{layer}.PIN"], shape.center())
                gds_supply[net.expanded_name() if net else "?"].append((layer, shape))
        for name, pin in sorted(supplies.items()):
            expected = gds_supply.get(name, [])
            missing = [f"GDS {layer} {shape} not in the LEF" for layer, shape in expected
                       if not any(layer == lef_layer and same(shape, box) for lef_layer, box in pin["shapes"])]
            extra = [f"LEF {layer} {box} is no GDS {name} pin" for layer, box in pin["shapes"]
                     if not any(layer == gds_layer_name and same(shape, box) for gds_layer_name, shape in expected)]
            layers = sorted({layer for layer, _ in pin["shapes"]})
            report.item(expected and not missing and not extra,
                        f"supply pin {name}: {len(pin['shapes'])} LEF shapes on {'/'.join(layers)}, "
                        f"{len(expected)} GDS pin shapes of net {name}", missing + extra)
        strays = [f"{net}: {len(shapes)} shapes" for net, shapes in gds_supply.items() if net not in supplies]
        report.item(not strays, "supply pins: every GDS pin shape on the supply layers belongs to a LEF supply pin", strays)
    else:
        report.item(False, "supply pins: the LEF has none")

    # KEEP-OUT
    inside = []
    for layer in KEEPOUT_LAYERS:
        for box in macro["obstructions"].get(layer, []):
            if box.overlaps(keepout):
                inside.append(f"OBS {layer} {box}")
        for name, pin in macro["pins"].items():
            inside += [f"PIN {name} {layer} {box}" for pin_layer, box in pin["shapes"] if pin_layer == layer and box.overlaps(keepout)]
    report.item(not inside, f"keep-out {keepout}: no LEF obstruction or pin on {', '.join(KEEPOUT_LAYERS)}", inside)
    window = region_of([keepout], dbu)
    drawn = []
    for layer in KEEPOUT_LAYERS:
        found = gds_region(layer, keepout) & window
        if not found.is_empty():
            drawn.append(f"{layer}: {found.area() * dbu * dbu:.4f} um2")
    report.item(not drawn, f"keep-out: the GDS draws nothing there on {', '.join(KEEPOUT_LAYERS)}", drawn)

    # COVER
    # Every drawn shape is under the abstract's obstructions or pins on its layer,
    # and over the keep-out the abstract shows nothing that is not drawn.
    for layer in sorted(set(macro["obstructions"]) | {layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]}):
        if gds_layer(layer) is None:
            continue
        abstract = region_of(macro["obstructions"].get(layer, []) +
                             [box for pin in macro["pins"].values() for pin_layer, box in pin["shapes"] if pin_layer == layer], dbu)
        drawn = gds_region(layer) + gds_region(f"{layer}.PIN")
        uncovered = drawn - abstract
        invented = (abstract & window) - drawn
        report.item(uncovered.is_empty() and invented.is_empty(),
                    f"cover {layer}: drawn shapes outside the abstract {uncovered.area() * dbu * dbu:.4f} um2, "
                    f"abstract over the keep-out not drawn {invented.area() * dbu * dbu:.4f} um2",
                    [f"uncovered {box.to_dtype(dbu)}" for box in list(uncovered.each())[:5]] +
                    [f"not drawn {box.to_dtype(dbu)}" for box in list(invented.each())[:5]])

    # PIN ACCESS
    blocked = []
    for name, pin in sorted(macro["pins"].items()):
        for layer, box in pin["shapes"]:
            for obstruction in macro["obstructions"].get(layer, []):
                if obstruction.overlaps(box):
                    blocked.append(f"{name} {layer} {box} under OBS {obstruction}")
    report.item(not blocked, "pin access: no obstruction overlaps a pin on its layer", blocked)

    print(f"check_lef: {'FAIL' if report.failed else 'PASS'}, {report.failed} failed item(s)")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
