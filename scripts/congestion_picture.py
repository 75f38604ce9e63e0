#!/usr/bin/env python3
"""Congestion map of the top's global route, drawn from its routing guides.

usage: congestion_picture.py OUT.png DEF LANE_LEF EST_LEF GUIDES[:REPORT] ...

Each GUIDES file (write_guides) gives one panel, stacked top to bottom. A
panel shows, for every global-route cell, the demand of the busier direction
over its nominal tracks: each net's guide counts one track in every cell
that it covers, on M2 to M7, and a cell offers the layer's pitch in tracks
on each layer of that direction (M2, M4, M6 horizontal; M3, M5, M7
vertical), less M2 to M6 over the partitions, whose abstracts block them.
Power straps are not taken off, so the figure is a demand ratio, not the
router's own usage. Colours run from dark blue (empty) through green and
yellow to red at 100%; white is over 100%. With ':REPORT', the cells that
global_route's -congestion_report_file lists as overflowing are drawn in
magenta. Partition outlines are drawn in grey.

The picture is generated; the README and doc/floorplan.rst name the run.
"""

import re
import struct
import sys
import zlib

PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
BLOCKED = ("M2", "M3", "M4", "M5", "M6")


def fail(message):
    sys.stderr.write("congestion_picture: " + message + "\n")
    sys.exit(1)


def read_def(path):
    units = None
    die = None
    parts = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            else:
                match = re.match(r"\s*- (u_lane\d|u_estimator) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    parts.append((match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    if units is None or die is None or len(parts) != 5:
        fail("%s: units, die area or the five partitions not found" % path)
    return units, die, parts


def read_size(path, macro):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"MACRO %s\b.*?SIZE ([0-9.]+) BY ([0-9.]+)" % macro, text, re.S)
    if not match:
        fail("%s: no SIZE for %s" % (path, macro))
    return float(match.group(1)), float(match.group(2))


def read_guides(path):
    boxes = []
    pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d)$")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line in "()" or not line[0].isdigit() and not line[0] == "-":
                continue
            match = pattern.match(line)
            if not match:
                if re.match(r"^-?\d", line):
                    fail("%s: unparsed line %r" % (path, line))
                continue
            boxes.append((int(match.group(1)), int(match.group(2)), int(match.group(3)),
                          int(match.group(4)), match.group(5)))
    if not boxes:
        fail("%s: no guides" % path)
    return boxes


def read_report(path, units):
    """Overflowing cells' boxes from a congestion report (bbox lines, in um)."""
    boxes = []
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", text):
        boxes.append(tuple(int(round(float(v) * units)) for v in match.groups()))
    listed = text.count("violation type:")
    if len(boxes) != listed:
        fail("%s: %d violations listed, %d boxes parsed" % (path, listed, len(boxes)))
    return boxes


def colour(ratio):
    if ratio > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (10, 10, 60)), (0.25, (20, 60, 200)), (0.5, (20, 170, 80)),
             (0.75, (240, 220, 30)), (1.0, (220, 30, 20))]
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = (ratio - r0) / (r1 - r0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def panel(guides, report, units, die, parts, sizes, cell):
    x0, y0, x1, y1 = die
    nx = (x1 - x0 + cell - 1) // cell
    ny = (y1 - y0 + cell - 1) // cell
    demand = {layer: [[0] * nx for _ in range(ny)] for layer in PITCH}
    for bx0, by0, bx1, by1, layer in guides:
        if layer not in PITCH:
            continue
        grid = demand[layer]
        for j in range(max(0, (by0 - y0) // cell), min(ny, (by1 - y0 + cell - 1) // cell)):
            row = grid[j]
            for i in range(max(0, (bx0 - x0) // cell), min(nx, (bx1 - x0 + cell - 1) // cell)):
                row[i] += 1
    blocked = [[False] * nx for _ in range(ny)]
    for master, px, py, orient in parts:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        for j in range(max(0, (py - y0) // cell), min(ny, (py + int(h * units) - y0) // cell)):
            for i in range(max(0, (px - x0) // cell), min(nx, (px + int(w * units) - x0) // cell)):
                blocked[j][i] = True
    tracks = {layer: cell / units / pitch for layer, pitch in PITCH.items()}
    pixels = [[(0, 0, 0)] * nx for _ in range(ny)]
    for j in range(ny):
        for i in range(nx):
            ratios = []
            for layers in (HORIZONTAL, VERTICAL):
                cap = sum(tracks[l] for l in layers if not (blocked[j][i] and l in BLOCKED))
                use = sum(demand[l][j][i] for l in layers)
                ratios.append(use / cap if cap else 0.0)
            pixels[j][i] = colour(max(ratios))
    for bx0, by0, bx1, by1 in report:
        for j in range(max(0, (min(by0, by1) - y0) // cell), min(ny, (max(by0, by1) - y0) // cell + 1)):
            for i in range(max(0, (min(bx0, bx1) - x0) // cell), min(nx, (max(bx0, bx1) - x0) // cell + 1)):
                pixels[j][i] = (255, 0, 255)
    for master, px, py, orient in parts:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        i0, i1 = (px - x0) // cell, min(nx - 1, (px + int(w * units) - x0) // cell)
        j0, j1 = (py - y0) // cell, min(ny - 1, (py + int(h * units) - y0) // cell)
        for i in range(i0, i1 + 1):
            pixels[j0][i] = pixels[j1][i] = (150, 150, 150)
        for j in range(j0, j1 + 1):
            pixels[j][i0] = pixels[j][i1] = (150, 150, 150)
    return pixels[::-1]


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0])
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(argv):
    if len(argv) < 6:
        fail(__doc__.strip().splitlines()[2])
    out, def_path, lane_lef, est_lef = argv[1:5]
    units, die, parts = read_def(def_path)
    sizes = {"nre_lane": read_size(lane_lef, "nre_lane"), "nre_estimator": read_size(est_lef, "nre_estimator")}
    rows = []
    for spec in argv[5:]:
        guides_path, _, report_path = spec.partition(":")
        guides = read_guides(guides_path)
        cell = min(min(b[2] - b[0], b[3] - b[1]) for b in guides)
        report = read_report(report_path, units) if report_path else []
        pixels = panel(guides, report, units, die, parts, sizes, cell)
        if rows:
            rows.extend([[(255, 255, 255)] * len(pixels[0])] * 8)
        rows.extend(pixels)
        print("%s: %d guides, cell %.3f um, %d overflowing cells drawn" % (guides_path, len(guides), cell / units, len(report)))
    scaled = []
    for row in rows:
        wide = [px for px in row for _ in range(2)]
        scaled.append(wide)
        scaled.append(wide)
    write_png(out, scaled)
    print("wrote %s (%d x %d)" % (out, len(scaled[0]), len(scaled)))


if __name__ == "__main__":
    main(sys.argv)
