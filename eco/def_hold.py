#!/usr/bin/env python3
"""Holds every wire but those of the changed nets, for a metal-only ECO route.

  def_hold.py hold   PATCHED.def TOUCHED.txt SCRATCH.def LEF...
  def_hold.py encode ROUTED.def TOUCHED.txt OUT.tcl
  def_hold.py extend ROUTED.def MARKERS.txt OUT.def LEF...

hold: writes a copy of the patched layout in which every routed signal net
that is not listed in TOUCHED.txt becomes a special net whose shapes are its
wires, segment by segment and via by via, so that the router sees them as
fixed metal and routes only the listed nets.

encode: writes the routing of the listed nets in the routed copy as a Tcl
script that encodes it into the database of the session that sources it, so
that the patched database keeps everything else as it was.

extend: for each corner-spacing marker of MARKERS.txt (one a line: layer,
box in DEF units, and the touched net to mend), lengthens that net's shape
whose line end lies at the marker along the layer's direction, so that it
runs on past the other shape's corner by the corner spacing, and the two
shapes face each other edge to edge, at the layer's ordinary spacing. The
lengthening is a patch rectangle in the net's routing that overlaps the
shape by half its width. A marker whose shape is not found is named and
left.

The modes fail on a DEF statement of the wiring that they do not read.
"""
import re
import sys


def fail(message):
    print(f"def_hold: FAIL {message}")
    sys.exit(1)


# LEF: DEFAULT WIDTHS AND VIA LAYERS
def read_lefs(paths, dbu):
    """Layer widths in DEF units and the layers of each fixed via."""
    widths = {}
    cut_layers = set()
    vias = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        scale = dbu
        for block in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = block.group(1), block.group(2)
            kind = re.search(r"\bTYPE\s+(\w+)", body)
            if not kind:
                continue
            if kind.group(1) == "ROUTING":
                width = re.search(r"^\s*WIDTH\s+([0-9.]+)", body, re.M)
                if not width:
                    fail(f"routing layer {name} has no WIDTH in {path}")
                widths[name] = round(float(width.group(1)) * scale)
            elif kind.group(1) == "CUT":
                cut_layers.add(name)
        for block in re.finditer(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
            name, body = block.group(1), block.group(2)
            layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
            vias[name] = [layer for layer in layers if layer not in cut_layers]
    return widths, vias


# DEF SECTIONS
def split_def(text):
    """The lines before NETS, the NETS entries in order, and the lines after."""
    start = re.search(r"^NETS\s+(\d+)\s*;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        fail("no NETS section")
    body = text[start.end():end.start()]
    entries = []
    for entry in re.split(r"(?<=;)\s*\n", body.strip()):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)", entry)
        if not match or not entry.endswith(";"):
            fail(f"NETS entry not read: {entry[:80]}")
        entries.append((match.group(1), entry))
    if len(entries) != int(start.group(1)):
        fail(f"NETS declares {start.group(1)} nets and holds {len(entries)}")
    return text[:start.start()], entries, text[end.end():]


def def_vias(text):
    """The layers of the vias that the DEF defines."""
    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return vias
    for entry in re.split(r";\s*\n", section.group(1)):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, body = match.group(1), match.group(2)
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", body)
        if layers:
            vias[name] = [layers.group(1), layers.group(2)]
        else:
            rects = re.findall(r"\+\s*RECT\s+(\S+)", body)
            metals = []
            for layer in rects:
                if layer not in metals and not layer.startswith("V"):
                    metals.append(layer)
            vias[name] = metals
    return vias


def nondefault_widths(text, dbu_widths):
    rules = {}
    section = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if not section:
        return rules
    for entry in re.split(r";\s*\n", section.group(1)):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        widths = dict(dbu_widths)
        for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", match.group(2)):
            widths[layer] = int(width)
        rules[match.group(1)] = widths
    return rules


# WIRES TO SHAPES
def tokens_of(entry):
    return entry.replace("(", " ( ").replace(")", " ) ").split()


def wire_shapes(name, entry, widths, rules, vias):
    """The rectangles and vias of a routed net's wiring, and the DEF text before it."""
    tokens = tokens_of(entry.rstrip(";"))
    rule_widths = widths
    for index, token in enumerate(tokens):
        if token == "NONDEFAULTRULE":
            rule = tokens[index + 1]
            if rule not in rules:
                fail(f"{name}: nondefault rule {rule} not defined")
            rule_widths = rules[rule]
    rects = []
    placed_vias = []
    position = 0
    while position < len(tokens) and tokens[position] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
        position += 1
    if position == len(tokens):
        return rects, placed_vias
    head_end = position
    position += 1
    layer = None
    width = None
    point = None
    while position < len(tokens):
        token = tokens[position]
        if token == "+":
            # Options after the wiring (SOURCE, USE, ...) end it.
            if tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                position += 2
                layer = None
                continue
            break
        if token == "NEW":
            layer = None
            position += 1
            continue
        if layer is None:
            layer = token
            if layer not in rule_widths:
                fail(f"{name}: layer {layer} has no width")
            width = rule_widths[layer]
            point = None
            position += 1
            while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE"):
                if tokens[position] == "TAPER":
                    width = widths[layer]
                    position += 1
                else:
                    fail(f"{name}: {tokens[position]} not read")
            continue
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if len(values) not in (2, 3):
                fail(f"{name}: point {values} not read")
            x = point[0] if values[0] == "*" and point else int(values[0])
            y = point[1] if values[1] == "*" and point else int(values[1])
            ext = int(values[2]) if len(values) == 3 else width // 2
            if point is not None:
                (x0, y0, e0) = point
                if x0 != x and y0 != y:
                    fail(f"{name}: diagonal segment")
                half = width // 2
                if y0 == y:
                    rects.append((layer, min(x0, x) - (e0 if x0 <= x else ext), y - half,
                                  max(x0, x) + (ext if x0 <= x else e0), y + half))
                else:
                    rects.append((layer, x - half, min(y0, y) - (e0 if y0 <= y else ext),
                                  x + half, max(y0, y) + (ext if y0 <= y else e0)))
            point = (x, y, ext)
            position = close + 1
            continue
        if token == "RECT":
            if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                fail(f"{name}: RECT not read")
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:position + 6])
            rects.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            position += 7
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", position)
            values = tokens[position + 2:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            point = (x, y, width // 2)
            position = close + 1
            continue
        if token == "MASK":
            fail(f"{name}: MASK not read")
        # A via at the current point.
        if token not in vias:
            fail(f"{name}: via {token} not defined")
        if point is None:
            fail(f"{name}: via {token} without a point")
        placed_vias.append((layer, token, point[0], point[1]))
        metals = vias[token]
        if layer not in metals or len(metals) != 2:
            fail(f"{name}: via {token} does not join {layer}")
        layer = metals[1] if metals[0] == layer else metals[0]
        width = rule_widths[layer]
        point = (point[0], point[1], width // 2)
        position += 1
        if position < len(tokens) and tokens[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            fail(f"{name}: rotated via not read")
    return rects, placed_vias


def connections(entry):
    """The entry up to its first option: name and pins."""
    head = entry.rstrip(";")
    index = head.find("+")
    return (head if index < 0 else head[:index]).strip()


def use_of(entry):
    match = re.search(r"\+\s*USE\s+(\w+)", entry)
    return match.group(1) if match else "SIGNAL"


def is_routed(entry):
    return re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", entry) is not None


def hold(patched, touched_path, out, lefs):
    text = open(patched).read()
    dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    widths, vias = read_lefs(lefs, dbu)
    vias.update(def_vias(text))
    rules = nondefault_widths(text, widths)
    touched = read_touched(touched_path)
    head, entries, tail = split_def(text)
    names = {plain(name) for name, _ in entries}
    missing = set(touched) - names
    if missing:
        fail(f"touched nets not in the layout: {sorted(missing)[:5]}")
    kept = []
    special = []
    shapes = 0
    for name, entry in entries:
        if plain(name) in touched or not is_routed(entry):
            kept.append(entry)
            continue
        rects, placed_vias = wire_shapes(name, entry, widths, rules, vias)
        lines = [connections(entry) + f" + USE {use_of(entry)}"]
        for layer, via, x, y in placed_vias:
            lines.append(f"  + ROUTED {layer} 0 ( {x} {y} ) {via}")
        for layer, x1, y1, x2, y2 in rects:
            lines.append(f"  + ROUTED + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        special.append("\n".join(lines) + " ;")
        shapes += len(rects) + len(placed_vias)
    match = re.search(r"^SPECIALNETS\s+(\d+)\s*;(.*?)^END SPECIALNETS\s*$", head, re.S | re.M)
    if not match:
        fail("no SPECIALNETS section")
    count = int(match.group(1)) + len(special)
    section = f"SPECIALNETS {count} ;{match.group(2)}" + "\n".join(special) + "\nEND SPECIALNETS\n"
    head = head[:match.start()] + section + head[match.end():]
    nets = f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n"
    with open(out, "w") as stream:
        stream.write(head + nets + tail)
    print(f"def_hold: held {len(special)} nets as {shapes} fixed shapes, {len(kept)} nets left to the router, "
          f"{len(touched)} of them touched")


def plain(name):
    """A name without escapes, to match the database's names with the DEF's:
    either may escape brackets and slashes."""
    return name.replace("\\", "")


def read_touched(path):
    """The touched nets, by plain name, with their database names."""
    return {plain(name): name for name in open(path).read().split()}


def encode(routed, touched_path, out):
    """A Tcl script that writes the routing of the listed nets into the
    database of the session that sources it, statement by statement as the
    DEF reader does, with the same vias."""
    text = open(routed).read()
    touched = read_touched(touched_path)
    _, entries, _ = split_def(text)
    block_vias = set(def_vias(text))
    lines = ["set eco_block [ord::get_db_block]", "set eco_tech [[ord::get_db] getTech]",
             "set eco_encoder [odb::new_dbWireEncoder]", "set eco_paths 0"]
    done = 0
    for name, entry in entries:
        if plain(name) not in touched:
            continue
        tokens = tokens_of(entry.rstrip(";"))
        rule = None
        for index, token in enumerate(tokens):
            if token == "NONDEFAULTRULE":
                rule = tokens[index + 1]
        net = touched[plain(name)]
        lines.append(f"set eco_net [$eco_block findNet {{{net}}}]")
        lines.append(f'if {{$eco_net eq "NULL"}} {{ utl::error FLW 990 "No net {net} for its routing" }}')
        lines.append('if {[$eco_net getWire] ne "NULL"} { odb::dbWire_destroy [$eco_net getWire] }')
        position = 0
        while position < len(tokens) and tokens[position] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            position += 1
        if position == len(tokens):
            # A net left with one pin by the change has no wire.
            if connections(entry).count("(") < 2:
                lines.append(f"# {net}: one pin, no wire")
                done += 1
                continue
            fail(f"{name}: not routed")
        kind = tokens[position]
        position += 1
        layer = None
        lines.append("odb::dbWireEncoder_begin $eco_encoder [odb::dbWire_create $eco_net]")
        while position < len(tokens):
            token = tokens[position]
            if token == "+":
                if tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    kind = tokens[position + 1]
                    position += 2
                    layer = None
                    continue
                break
            if token == "NEW":
                layer = None
                position += 1
                continue
            if layer is None:
                layer = token
                position += 1
                taper = False
                if position < len(tokens) and tokens[position] == "TAPER":
                    taper = True
                    position += 1
                if position < len(tokens) and tokens[position] in ("TAPERRULE", "STYLE"):
                    fail(f"{name}: {tokens[position]} not read")
                path = f"odb::dbWireEncoder_newPath $eco_encoder [$eco_tech findLayer {layer}] {kind}"
                if rule and not taper:
                    path += f" [[$eco_block findNonDefaultRule {rule}] getLayerRule [$eco_tech findLayer {layer}]]"
                lines.append(path)
                lines.append("incr eco_paths")
                continue
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                lines.append(f"eco_add_point {{{' '.join(values)}}}")
                position = close + 1
                continue
            if token == "RECT":
                dx1, dy1, dx2, dy2 = tokens[position + 2:position + 6]
                lines.append(f"odb::dbWireEncoder_addRect $eco_encoder {dx1} {dy1} {dx2} {dy2}")
                position += 7
                continue
            if token in ("VIRTUAL", "MASK"):
                fail(f"{name}: {token} not read")
            if token in block_vias:
                lines.append(f'if {{[$eco_block findVia {token}] eq "NULL"}} '
                             f'{{ utl::error FLW 991 "Via {token} of the scratch route is not in the database" }}')
                lines.append(f"odb::dbWireEncoder_addVia $eco_encoder [$eco_block findVia {token}]")
            else:
                lines.append(f"odb::dbWireEncoder_addTechVia $eco_encoder [$eco_tech findVia {token}]")
            position += 1
        lines.append("odb::dbWireEncoder_end $eco_encoder")
        done += 1
    if done != len(touched):
        fail(f"{done} of {len(touched)} touched nets found in the routed copy")
    prologue = [
        "# Generated by eco/def_hold.py (encode) from the scratch route; sourced by eco/apply_patch.tcl.",
        "set eco_last {0 0}",
        "proc eco_add_point {values} {",
        "    global eco_last eco_encoder",
        "    set x [lindex $values 0]",
        "    set y [lindex $values 1]",
        "    if {$x eq \"*\"} { set x [lindex $eco_last 0] }",
        "    if {$y eq \"*\"} { set y [lindex $eco_last 1] }",
        "    set eco_last [list $x $y]",
        "    if {[llength $values] == 3} { odb::dbWireEncoder_addPoint $eco_encoder $x $y [lindex $values 2] } else { odb::dbWireEncoder_addPoint $eco_encoder $x $y }",
        "}",
    ]
    with open(out, "w") as stream:
        stream.write("\n".join(prologue + lines) + "\n")
    print(f"def_hold: encoded the routing of {done} nets")


# LINE-END EXTENSION
def lef_geometry(paths, dbu):
    """Preferred direction of each routing layer, and the metal rectangles
    of each fixed via, in DEF units about its origin."""
    directions = {}
    vias = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for block in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            if re.search(r"\bTYPE\s+ROUTING", block.group(2)):
                direction = re.search(r"\bDIRECTION\s+(\w+)", block.group(2))
                if direction:
                    directions[block.group(1)] = direction.group(1)
        for block in re.finditer(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
            rects = []
            layer = None
            for line in block.group(2).splitlines():
                named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
                if named:
                    layer = named.group(1)
                    continue
                rect = re.match(r"\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;", line)
                if rect and layer:
                    rects.append((layer, *(round(float(value) * dbu) for value in rect.groups())))
            vias[block.group(1)] = rects
    return directions, vias


def def_via_rects(text):
    """The metal rectangles of the DEF's own vias that are given as
    rectangles; vias given by a rule are left out."""
    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return vias
    for entry in re.split(r";\s*\n", section.group(1)):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match or "VIARULE" in match.group(2):
            continue
        vias[match.group(1)] = [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in re.findall(
            r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))]
    return vias


def net_rects(name, entry, widths, rules, via_layers, via_rects):
    """Every metal rectangle of a routed net: wires, patches and vias."""
    rects, placed_vias = wire_shapes(name, entry, widths, rules, via_layers)
    for _, via, x, y in placed_vias:
        if via not in via_rects:
            return None
        rects.extend((layer, x + a, y + b, x + c, y + d) for layer, a, b, c, d in via_rects[via])
    return rects


def extend(routed, markers_path, out, lefs):
    text = open(routed).read()
    dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    widths, via_layers = read_lefs(lefs, dbu)
    via_layers.update(def_vias(text))
    rules = nondefault_widths(text, widths)
    directions, via_rects = lef_geometry(lefs, dbu)
    via_rects.update(def_via_rects(text))
    head, entries, tail = split_def(text)
    index = {plain(name): number for number, (name, _) in enumerate(entries)}
    # The corner spacing of M2 and M3 (LEF58_CORNERSPACING, 0.02 um).
    spacing = round(0.02 * dbu)
    patches = {}
    mended = 0
    for line in open(markers_path).read().splitlines():
        if not line.strip():
            continue
        layer, x0, y0, x1, y1, net = line.split()
        x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
        if plain(net) not in index:
            fail(f"marker net {net} is not in {routed}")
        name, entry = entries[index[plain(net)]]
        last = max(entry.rfind(f"+ {kind}") for kind in ("ROUTED", "FIXED", "COVER", "NOSHIELD"))
        if re.search(r"\+\s*(?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]", entry[last + 1:]):
            print(f"def_hold: left the marker of {net} on {layer}: options follow its routing")
            continue
        rects = net_rects(name, entry, widths, rules, via_layers, via_rects)
        if rects is None:
            print(f"def_hold: left the marker of {net} on {layer} at ({x0} {y0}) ({x1} {y1}): a via of the net is given by a rule")
            continue
        # Along the layer's direction (a) and across it (c).
        vertical = directions.get(layer) == "VERTICAL"
        def axes(box):
            left, bottom, right, top = box
            return (bottom, top, left, right) if vertical else (left, right, bottom, top)
        a0, a1, c0, c1 = axes((x0, y0, x1, y1))
        best = None
        for rect in rects:
            if rect[0] != layer:
                continue
            r_a0, r_a1, r_c0, r_c1 = axes(rect[1:])
            # The shape borders the marker's gap across the direction...
            if abs(r_c0 - c1) > 1 and abs(r_c1 - c0) > 1:
                continue
            # ...and one of its ends lies at the marker.
            # The patch overlaps the shape by half its width, since a patch
            # that only abuts it still leaves the corner to the checker.
            overlap = (r_c1 - r_c0) // 2
            if a0 - 1 <= r_a0 <= a1 + 1 and r_a1 > a1:
                # It runs on from the marker: lengthen it back past the other corner.
                patch = (min(a0, r_a0) - spacing, min(r_a1, r_a0 + overlap), r_c0, r_c1)
            elif a0 - 1 <= r_a1 <= a1 + 1 and r_a0 < a0:
                patch = (max(r_a0, r_a1 - overlap), max(a1, r_a1) + spacing, r_c0, r_c1)
            else:
                continue
            if best is None or patch[1] - patch[0] > best[1] - best[0]:
                best = patch
        if best is None:
            print(f"def_hold: left the marker of {net} on {layer} at ({x0} {y0}) ({x1} {y1}): no line end of the net lies there")
            continue
        p_a0, p_a1, p_c0, p_c1 = best
        box = (p_c0, p_a0, p_c1, p_a1) if vertical else (p_a0, p_c0, p_a1, p_c1)
        patches.setdefault(index[plain(net)], []).append((layer, box))
        mended += 1
        print(f"def_hold: {net} lengthened on {layer} by ({box[0]} {box[1]}) ({box[2]} {box[3]})")
    for number, boxes in patches.items():
        name, entry = entries[number]
        body = entry.rstrip().rstrip(";").rstrip()
        if not is_routed(entry):
            fail(f"{name}: not routed")
        for layer, (left, bottom, right, top) in boxes:
            x, y = (left + right) // 2, (bottom + top) // 2
            body += f"\n      NEW {layer} ( {x} {y} ) RECT ( {left - x} {bottom - y} {right - x} {top - y} )"
        entries[number] = (name, body + " ;")
    nets = f"NETS {len(entries)} ;\n" + "\n".join(entry for _, entry in entries) + "\nEND NETS\n"
    with open(out, "w") as stream:
        stream.write(head + nets + tail)
    print(f"def_hold: lengthened {mended} line ends on {len(patches)} nets")


if __name__ == "__main__":
    if len(sys.argv) >= 5 and sys.argv[1] == "hold":
        hold(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    elif len(sys.argv) == 5 and sys.argv[1] == "encode":
        encode(*sys.argv[2:])
    elif len(sys.argv) >= 6 and sys.argv[1] == "extend":
        extend(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    else:
        print(__doc__)
        sys.exit(2)
