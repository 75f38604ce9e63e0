"""Draws the instance outlines that scripts/layout_boxes.tcl wrote as a PNG.

Usage: $PYTHON_EXE scripts/layout_picture.py BOXES PNG
Macros (SRAMs and partitions) are blue, standard cells grey, pins red.
"""
import sys

import klayout.db as db
import klayout.lay as lay

STYLE = {
    "die": (0x000000, 0xffffff, 1),
    "cell": (0x909090, 0xb8b8b8, 0),
    "tap": (0x909090, 0xb8b8b8, 0),
    "macro": (0x1f3f8f, 0x9fb4e0, 0),
    "pin": (0xc00000, 0xe04040, 0),
}


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = {}
    for number, kind in enumerate(STYLE):
        layers[kind] = layout.layer(number + 1, 0)

    with open(argv[1]) as boxes:
        for line in boxes:
            fields = line.split()
            kind = fields[0]
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
            box = db.DBox(x0, y0, x1, y1)
            if kind == "die":
                outline = db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.6)
                top.shapes(layers[kind]).insert(outline)
            else:
                top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("TOP").cell_index(), index)
    for kind, (frame, fill, _) in STYLE.items():
        props = lay.LayerPropertiesNode()
        props.source = "%d/0@%d" % (list(STYLE).index(kind) + 1, index + 1)
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(argv[2], 1000, 520)
    print("wrote", argv[2])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
