"""Picture of the routed top drawn from its database: partitions, SRAMs, fences and cells.

usage: env BUILD_DIR=build $PYTHON_EXE scripts/top_picture.py OUT.png
"""
import json
import os
import struct
import subprocess
import sys
import tempfile

BUILD_DIR = os.environ.get("BUILD_DIR", "build")
PIXELS_WIDE = 1200
FONT = os.environ.get("PICTURE_FONT", "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf")

# Physical-only cells are left out with the power grid
SKIPPED_CELL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL"}

# Drawing order, bottom first (frame, fill, frame width in pixels)
STYLE = {
    "die": (0x000000, None, 2),
    "lane": (0x5b84b1, 0xd6e4f2, 1),
    "estimator": (0xb07d2a, 0xf5dfb5, 1),
    "mid_channel": (0x9a9a9a, 0xe6e6e6, 1),
    "sram": (0x17386b, 0x2f5f9e, 1),
    "control_block": (0xc24a00, 0xd55e00, 0),
    "west_strip": (0x00785a, 0x009e73, 0),
    "east_strip": (0xa0407f, 0xcc79a7, 0),
    "unfenced": (0x000000, 0x202020, 0),
    "fence": (0x505050, None, 1),
    "label": (0x10243f, 0x10243f, 0),
    "text": (0x000000, 0x000000, 0),
}


def to_um(box, scale):
    return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]


def extract(shapes_path):
    import odb

    def read_block(path):
        if not os.path.isfile(path):
            sys.exit(f"top_picture: missing {path}")
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        return database.getChip().getBlock()

    block = read_block(f"{BUILD_DIR}/nre_top/6_final.odb")
    scale = block.getDbUnitsPerMicron()
    shapes = {"die": to_um(block.getDieArea(), scale), "partitions": [], "srams": [],
              "fences": [], "cells": {}}

    # Partitions and the macros inside each one's own database
    partition_blocks = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = master.getName()
        shapes["partitions"].append({"name": inst.getName(), "master": name,
                                     "box": to_um(inst.getBBox(), scale)})
        if name not in partition_blocks:
            partition_blocks[name] = read_block(f"{BUILD_DIR}/{name}/6_final.odb")
        partition = partition_blocks[name]
        die = partition.getDieArea()

        # Macro positions are only valid in the top when the abstract is the partition's die
        if (die.dx(), die.dy()) != (master.getWidth(), master.getHeight()):
            sys.exit(f"top_picture: {name} die {die.dx()} x {die.dy()} differs from its abstract "
                     f"{master.getWidth()} x {master.getHeight()}")
        transform = inst.getTransform()
        for macro in partition.getInsts():
            if not macro.getMaster().isBlock():
                continue
            # This odb wraps dbTransform.apply for points only
            local = macro.getBBox()
            corners = []
            for x, y in ((local.xMin(), local.yMin()), (local.xMax(), local.yMax())):
                point = odb.Point(x - die.xMin(), y - die.yMin())
                transform.apply(point)
                corners.append((point.x(), point.y()))
            (ax, ay), (bx, by) = corners
            box = [min(ax, bx) / scale, min(ay, by) / scale, max(ax, bx) / scale, max(ay, by) / scale]
            shapes["srams"].append({"partition": inst.getName(), "name": macro.getName(),
                                    "master": macro.getMaster().getName(), "box": box})

    for region in block.getRegions():
        for box in region.getBoundaries():
            shapes["fences"].append({"name": region.getName(), "box": to_um(box, scale)})

    # Standard cells by fence, the rest under ""
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in SKIPPED_CELL_TYPES:
            continue
        group = inst.getGroup()
        fence = group.getName() if group is not None else ""
        shapes["cells"].setdefault(fence, []).append(to_um(inst.getBBox(), scale))

    with open(shapes_path, "w") as out:
        json.dump(shapes, out)


class Font:
    """Glyph outlines of a TrueType font, enough for plain ASCII labels.

    KLayout's own text generator has capitals only, and instance names are
    lower case, so labels are drawn from the system's DejaVu Sans instead.
    """

    def __init__(self, path):
        if not os.path.isfile(path):
            sys.exit(f"top_picture: missing font {path} (set PICTURE_FONT)")
        with open(path, "rb") as handle:
            self.data = data = handle.read()
        tables = {}
        for index in range(struct.unpack_from(">H", data, 4)[0]):
            tag, _, offset, _ = struct.unpack_from(">4sIII", data, 12 + 16 * index)
            tables[tag.decode("latin-1")] = offset
        self.units = struct.unpack_from(">H", data, tables["head"] + 18)[0]
        long_offsets = struct.unpack_from(">h", data, tables["head"] + 50)[0] == 1
        glyph_count = struct.unpack_from(">H", data, tables["maxp"] + 4)[0]
        if long_offsets:
            self.offsets = struct.unpack_from(f">{glyph_count + 1}I", data, tables["loca"])
        else:
            self.offsets = [2 * value for value in struct.unpack_from(f">{glyph_count + 1}H", data, tables["loca"])]
        self.glyf = tables["glyf"]
        self.hmtx = tables["hmtx"]
        self.metric_count = struct.unpack_from(">H", data, tables["hhea"] + 34)[0]

        # Character map, Windows Unicode format 4
        cmap = tables["cmap"]
        for index in range(struct.unpack_from(">H", data, cmap + 2)[0]):
            platform, encoding, offset = struct.unpack_from(">HHI", data, cmap + 4 + 8 * index)
            if (platform, encoding) == (3, 1):
                break
        else:
            sys.exit(f"top_picture: {path} has no Unicode character map")
        table = cmap + offset
        count = struct.unpack_from(">H", data, table + 6)[0] // 2
        ends = struct.unpack_from(f">{count}H", data, table + 14)
        starts = struct.unpack_from(f">{count}H", data, table + 16 + 2 * count)
        deltas = struct.unpack_from(f">{count}h", data, table + 16 + 4 * count)
        range_base = table + 16 + 6 * count
        ranges = struct.unpack_from(f">{count}H", data, range_base)
        self.glyph_of = {}
        for code in range(32, 127):
            for segment in range(count):
                if starts[segment] <= code <= ends[segment]:
                    glyph = code
                    if ranges[segment]:
                        address = range_base + 2 * segment + ranges[segment] + 2 * (code - starts[segment])
                        glyph = struct.unpack_from(">H", data, address)[0]
                    self.glyph_of[chr(code)] = (glyph + deltas[segment]) & 0xFFFF
                    break

    def advance(self, glyph):
        return struct.unpack_from(">H", self.data, self.hmtx + 4 * min(glyph, self.metric_count - 1))[0]

    def contours(self, glyph):
        data = self.data
        if self.offsets[glyph] == self.offsets[glyph + 1]:
            return []
        base = self.glyf + self.offsets[glyph]
        count = struct.unpack_from(">h", data, base)[0]
        if count < 0:
            sys.exit(f"top_picture: glyph {glyph} is a composite, which is not read")
        ends = struct.unpack_from(f">{count}H", data, base + 10)
        total = ends[-1] + 1
        position = base + 12 + 2 * count + struct.unpack_from(">H", data, base + 10 + 2 * count)[0]
        flags = []
        while len(flags) < total:
            flag = data[position]
            position += 1
            flags.append(flag)
            if flag & 8:
                flags.extend([flag] * data[position])
                position += 1

        # Coordinates are deltas, a byte with a sign flag or a short
        def coordinates(short_bit, same_bit):
            nonlocal position
            values, value = [], 0
            for flag in flags:
                if flag & short_bit:
                    step = data[position]
                    position += 1
                    value += step if flag & same_bit else -step
                elif not flag & same_bit:
                    value += struct.unpack_from(">h", data, position)[0]
                    position += 2
                values.append(value)
            return values

        xs = coordinates(2, 16)
        ys = coordinates(4, 32)
        outlines, first = [], 0
        for last in ends:
            points = [(xs[i], ys[i], flags[i] & 1) for i in range(first, last + 1)]
            outlines.append(flatten(points))
            first = last + 1
        return outlines


def flatten(points):
    # Quadratic outline to a polygon; two off-curve points imply an on-curve one between
    if not points[0][2]:
        last = points[-1]
        start = last if last[2] else ((last[0] + points[0][0]) / 2, (last[1] + points[0][1]) / 2, 1)
        points = [start] + points
    polygon = [points[0][:2]]
    control = None
    for x, y, on in points[1:] + [points[0]]:
        if on:
            if control is None:
                polygon.append((x, y))
            else:
                polygon.extend(curve(polygon[-1], control, (x, y)))
                control = None
        elif control is None:
            control = (x, y)
        else:
            middle = ((control[0] + x) / 2, (control[1] + y) / 2)
            polygon.extend(curve(polygon[-1], control, middle))
            control = (x, y)
    return polygon


def curve(start, control, end, steps=6):
    points = []
    for step in range(1, steps + 1):
        t = step / steps
        points.append(((1 - t) ** 2 * start[0] + 2 * t * (1 - t) * control[0] + t * t * end[0],
                       (1 - t) ** 2 * start[1] + 2 * t * (1 - t) * control[1] + t * t * end[1]))
    return points


def render(shapes, out_path):
    import klayout.db as db
    import klayout.lay as lay

    x0, y0, x1, y1 = shapes["die"]
    per_um = (PIXELS_WIDE - 20) / (x1 - x0)

    def px(pixels):
        return pixels / per_um

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("PICTURE")
    layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(STYLE)}
    font = Font(FONT)

    def add_box(kind, box):
        top.shapes(layers[kind]).insert(db.DBox(*box))

    def add_frame(kind, box, width_px):
        a, b, c, d = box
        points = [db.DPoint(a, b), db.DPoint(c, b), db.DPoint(c, d), db.DPoint(a, d), db.DPoint(a, b)]
        top.shapes(layers[kind]).insert(db.DPath(points, px(width_px)))

    def text_width(string, size_px):
        return sum(font.advance(font.glyph_of[char]) for char in string) * px(size_px) / font.units

    # Size is the font's em in pixels; holes in letters come out of the XOR
    def add_text(kind, string, x, y, size_px, anchor="left"):
        scale = px(size_px) / font.units / layout.dbu
        if anchor == "centre":
            x -= text_width(string, size_px) / 2
        cursor = x / layout.dbu
        region = db.Region()
        for char in string:
            glyph = font.glyph_of[char]
            for outline in font.contours(glyph):
                points = [db.Point(round(cursor + u * scale), round(y / layout.dbu + v * scale)) for u, v in outline]
                region ^= db.Region(db.Polygon(points))
            cursor += font.advance(glyph) * scale
        top.shapes(layers[kind]).insert(region)

    # Die and partitions
    add_frame("die", shapes["die"], 2)
    lanes = [p for p in shapes["partitions"] if p["master"] == "nre_lane"]
    others = [p for p in shapes["partitions"] if p["master"] != "nre_lane"]
    if len(lanes) < 2 or not shapes["srams"]:
        sys.exit("top_picture: no lanes or no SRAMs found in the databases")
    for partition in lanes:
        add_box("lane", partition["box"])
    for partition in others:
        add_box("estimator", partition["box"])

    # Mid channel between the north and south lanes' inner edges
    middle = (y0 + y1) / 2
    south = [p["box"][3] for p in lanes if p["box"][3] <= middle]
    north = [p["box"][1] for p in lanes if p["box"][1] >= middle]
    if not south or not north:
        sys.exit("top_picture: lanes do not sit north and south of the die's middle")
    channel = [min(p["box"][0] for p in lanes), max(south), max(p["box"][2] for p in lanes), min(north)]
    add_box("mid_channel", channel)

    for sram in shapes["srams"]:
        add_box("sram", sram["box"])
    for fence in shapes["fences"]:
        add_frame(fence["name"] if fence["name"] in STYLE else "fence", fence["box"], 1.5)

    # Cells are far below a pixel, so each is drawn at least a pixel wide and high
    least = px(1.2)
    counts = {}
    for fence, boxes in shapes["cells"].items():
        kind = fence if fence in STYLE else "unfenced"
        counts[kind] = counts.get(kind, 0) + len(boxes)
        for a, b, c, d in boxes:
            grow_x = max(0, least - (c - a)) / 2
            grow_y = max(0, least - (d - b)) / 2
            add_box(kind, [a - grow_x, b - grow_y, c + grow_x, d + grow_y])

    # Partition names, beside the SRAMs
    for partition in shapes["partitions"]:
        a, b, c, d = partition["box"]
        inside = [s["box"] for s in shapes["srams"] if s["partition"] == partition["name"]]
        left, right = a, c
        if inside:
            west_gap = min(s[0] for s in inside) - a
            east_gap = c - max(s[2] for s in inside)
            if east_gap >= west_gap:
                left = max(s[2] for s in inside)
            else:
                right = min(s[0] for s in inside)
        add_text("label", partition["name"], (left + right) / 2, (b + d) / 2 - px(7), 20, "centre")

    # Legend under the die, partitions then the top's own cells
    def count(kind):
        return f"{counts.get(kind, 0):,}"

    rows = [
        [("lane", f"lane partitions ({len(lanes)})"),
         ("sram", f"SRAM macros ({len(shapes['srams'])})"),
         ("estimator", "estimator partition"),
         ("mid_channel", "mid channel")],
        [("control_block", f"control block fence ({count('control_block')} cells)"),
         ("west_strip", f"west strip fence ({count('west_strip')} cells)"),
         ("east_strip", f"east strip fence ({count('east_strip')} cells)"),
         ("unfenced", f"outside the fences ({count('unfenced')} cells)")],
    ]
    size = 16
    swatch = px(16)
    row_pitch = px(26)
    for number, row in enumerate(rows):
        y = y0 - px(12) - (number + 1) * row_pitch
        x = x0
        for kind, string in row:
            add_box(kind, [x, y, x + swatch, y + swatch])
            add_frame("text" if kind in ("lane", "estimator", "mid_channel") else kind,
                      [x, y, x + swatch, y + swatch], 1)
            add_text("text", string, x + swatch + px(6), y + px(3), size)
            x += swatch + px(6) + text_width(string, size) + px(24)
    caption = f"nre_top, {x1 - x0:.2f} x {y1 - y0:.2f} um"
    add_text("text", caption, x1 - text_width(caption, size), y0 - px(12) - row_pitch + px(3), size)

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("PICTURE").cell_index(), index)
    for number, (kind, (frame, fill, width)) in enumerate(STYLE.items()):
        props = lay.LayerPropertiesNode()
        props.source = f"{number + 1}/0@{index + 1}"
        props.frame_color = frame
        props.fill_color = fill if fill is not None else frame
        props.dither_pattern = 0 if fill is not None else 1
        props.width = width
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    target = db.DBox(x0 - px(10), y0 - px(12) - 2 * row_pitch - px(8), x1 + px(10), y1 + px(10))
    height = round(target.height() * per_um)
    view.save_image_with_options(out_path, PIXELS_WIDE, height, 0, 3, 0, target, False)
    print(f"top_picture: wrote {out_path} ({PIXELS_WIDE} x {height})")


def main(argv):
    if len(argv) == 3 and argv[1] == "--shapes":
        extract(argv[2])
        return 0
    if len(argv) != 2:
        print(__doc__)
        return 2
    with tempfile.TemporaryDirectory() as scratch:
        shapes_path = os.path.join(scratch, "shapes.json")
        command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1",
                   os.path.abspath(__file__), "--shapes", shapes_path]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not os.path.isfile(shapes_path):
            sys.stderr.write(result.stdout + result.stderr)
            sys.exit(f"top_picture: reading the databases failed (exit {result.returncode})")
        with open(shapes_path) as shapes_file:
            shapes = json.load(shapes_file)
    render(shapes, argv[1])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
