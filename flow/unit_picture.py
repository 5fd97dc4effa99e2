import argparse
import csv
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from cell_units import UNITS, read_def, read_masters  # noqa: E402

# colour-blind safe colours, in data flow order
LEGEND = [
    ("ingress", "ingress", "#e69f00"),
    ("bank", "banks", "#56b4e9"),
    ("justification", "justification", "#009e73"),
    ("map", "slot map", "#cc79a7"),
    ("network", "Benes network", "#0072b2"),
    ("output", "output stage", "#d55e00"),
    ("control", "APB and registers", "#f0e442"),
    ("clock tree", "clock tree", "#000000"),
]


def main():
    parser = argparse.ArgumentParser(description="Draw the standard cells of a layout coloured by unit.")
    parser.add_argument("--csv", type=Path, required=True, help="cells by unit, as scripts/cell_units.py writes them")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="DEF of the same layout")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    classes, _, sizes, _ = read_masters(arguments.lef)
    scale, die, components = read_def(arguments.layout)
    layout = db.Layout()
    layout.dbu = 1 / scale
    top = layout.create_cell("units")
    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _, _) in enumerate(LEGEND)}
    macro_layer = layout.layer(100, 0)
    die_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)

    # cells by unit
    drawn = 0
    with arguments.csv.open() as table:
        for row in csv.DictReader(table):
            if row["unit"] not in UNITS:
                sys.exit(f"FAIL: {row['instance']} has the unknown unit {row['unit']}")
            if row["unit"] == "physical":
                continue
            width, height = sizes[row["master"]]
            x, y = float(row["x"]), float(row["y"])
            top.shapes(layers[row["unit"]]).insert(db.DBox(x, y, x + width, y + height))
            drawn += 1
    if drawn == 0:
        sys.exit(f"FAIL: no cell drawn from {arguments.csv}")

    # memories and die
    for master, x, y, orient in components.values():
        if classes[master] == "BLOCK":
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            top.shapes(macro_layer).insert(db.DBox(x / scale, y / scale, x / scale + width, y / scale + height))
    left, bottom, right, upper = die
    top.shapes(die_layer).insert(db.DBox(left, bottom, right, upper))

    # legend in two rows under the die
    pitch = (right - left) / 4
    swatch = 6.0
    for index, (unit, label, _) in enumerate(LEGEND):
        x = left + (index % 4) * pitch + 2
        y = bottom - 14 - (index // 4) * 14
        top.shapes(layers[unit]).insert(db.DBox(x, y, x + swatch, y + swatch))
        top.shapes(text_layer).insert(db.DText(label, db.DTrans(x + swatch + 2.5, y + swatch / 2)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "4")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(layers[unit], colour, colour, 0, 1) for unit, _, colour in LEGEND]
    styles += [(macro_layer, "#d0d0d0", "#606060", 0, 2), (die_layer, "#000000", "#000000", 1, 2),
               (text_layer, "#000000", "#000000", 1, 1)]
    for layer, fill, frame, pattern, line_width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    frame = db.DBox(left - 2, bottom - 32, right + 2, upper + 2)
    height = round(arguments.width * frame.height() / frame.width())
    view.save_image_with_options(str(arguments.out), arguments.width, height, 0, 2, 0, frame, False)
    print(f"wrote {arguments.out}: {drawn} cells, {arguments.width} x {height} pixels")


if __name__ == "__main__":
    main()
