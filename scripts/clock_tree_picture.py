import csv
import sys

import klayout.db as db
import klayout.lay as lay

# COLOURS
# Registers by arrival against the mean: blue early, green within 15 ps, red late.
BANDS = [
    (-1e9, -15.0, 0x3060ff, "more than 15 ps early"),
    (-15.0, -5.0, 0x60c0ff, "5 to 15 ps early"),
    (-5.0, 5.0, 0x40c040, "within 5 ps"),
    (5.0, 15.0, 0xffb000, "5 to 15 ps late"),
    (15.0, 1e9, 0xff2020, "more than 15 ps late"),
]


def main(table, image):
    rows = list(csv.DictReader(open(table)))
    if not rows:
        sys.exit(f"{table}: no tree records")
    places = {row["name"]: (float(row["x_um"]), float(row["y_um"])) for row in rows}
    registers = [row for row in rows if row["kind"] == "register"]
    mean = sum(float(row["arrival_ps"]) for row in registers) / len(registers)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tree")
    edges = layout.layer(1, 0)
    cells = layout.layer(2, 0)
    gates = layout.layer(3, 0)
    srams = layout.layer(4, 0)
    bands = [layout.layer(10 + index, 0) for index in range(len(BANDS))]

    def square(layer, x, y, half):
        top.shapes(layer).insert(db.DBox(x - half, y - half, x + half, y + half))

    for row in rows:
        x, y = places[row["name"]]
        driver = places.get(row["driver"])
        if driver is not None and row["kind"] != "register":
            top.shapes(edges).insert(db.DPath([db.DPoint(*driver), db.DPoint(x, y)], 0.25))
        if row["kind"] == "buffer":
            square(cells, x, y, 0.8)
        elif row["kind"] == "gate":
            square(gates, x, y, 0.8)
        elif row["kind"] == "sram":
            square(srams, x, y, 2.5)
        else:
            offset = float(row["arrival_ps"]) - mean
            for index, (low, high, _, _) in enumerate(BANDS):
                if low <= offset < high:
                    square(bands[index], x, y, 0.35)

    # The outline of the die, as a frame
    xs = [place[0] for place in places.values()]
    ys = [place[1] for place in places.values()]
    frame = layout.layer(5, 0)
    top.shapes(frame).insert(db.DPath([db.DPoint(0, 0), db.DPoint(226.044, 0), db.DPoint(226.044, 181.71),
                                       db.DPoint(0, 181.71), db.DPoint(0, 0)], 0.4))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "tree"

    def style(layer, colour, name):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)

    style(1, 0x808080, "tree wires")
    style(5, 0xffffff, "die")
    for index, (_, _, colour, name) in enumerate(BANDS):
        style(10 + index, colour, name)
    style(2, 0xffffff, "buffers")
    style(3, 0xff00ff, "clock gates")
    style(4, 0xffff00, "SRAM clock pins")
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 1100, 900)
    print(f"TREE_PICTURE {image}: {len(registers)} registers, mean {mean:.1f} ps, x {min(xs):.0f}-{max(xs):.0f} um, "
          f"y {min(ys):.0f}-{max(ys):.0f} um")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
