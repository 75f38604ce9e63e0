"""Read-back in KLayout of the handed-off GDS and abstracts.

usage: readback_layout.py HANDOFF_DIR
"""

import re
import sys

import klayout.db as db

PARTITIONS = {"nre_lane": 4, "nre_estimator": 1}
LEVELS = ["nre_lane", "nre_estimator", "nre_top"]
SUPPLIES = {"VDD", "VSS"}

handoff = sys.argv[1]
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def netlist_ports(level):
    """Port bits as the handed-off netlist declares them."""
    ports = set()
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$")
    with open(f"{handoff}/verilog/{level}.v") as netlist:
        for line in netlist:
            if re.match(r"^\s*wire\s", line):
                break
            match = declaration.match(line)
            if not match:
                continue
            _, high, low, name = match.groups()
            if high is None:
                ports.add(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
    return ports


def own_contents(cell):
    """Shapes per layer and child cells: equal in two copies of one cell."""
    layout = cell.layout()
    shapes = {str(layout.get_info(index)): cell.shapes(index).size()
              for index in layout.layer_indexes() if cell.shapes(index).size()}
    children = sorted((instance.cell.name, instance.size()) for instance in cell.each_inst())
    return shapes, children


def size_um(box, dbu):
    return round(box.width() * dbu, 3), round(box.height() * dbu, 3)


# Abstracts
lef_sizes = {}
for level in LEVELS:
    path = f"{handoff}/lef/{level}.lef"
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        check(False, f"{path}: {error}")
        continue
    tops = [cell.name for cell in layout.top_cells()]
    if not check(tops == [level], f"{path}: top cells {tops}, expected {level}"):
        continue
    cell = layout.cell(level)
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    if not check(outline is not None and cell.shapes(outline).size() == 1, f"{path}: no outline"):
        continue
    lef_sizes[level] = size_um(cell.bbox_per_layer(outline), layout.dbu)
    labels = set()
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each():
            if shape.is_text():
                labels.add(shape.text_string)
    ports = netlist_ports(level)
    check(SUPPLIES <= labels, f"{path}: supply pins {sorted(SUPPLIES - labels)} missing")
    missing = sorted(ports - labels)
    extra = sorted(labels - ports - SUPPLIES)
    check(not missing, f"{path}: {len(missing)} netlist ports without a pin, such as {missing[:5]}")
    check(not extra, f"{path}: {len(extra)} pins that the netlist lacks, such as {extra[:5]}")
    print(f"lef {level}: {lef_sizes[level][0]} x {lef_sizes[level][1]} um, "
          f"{len(labels - SUPPLIES)} signal pins and {len(labels & SUPPLIES)} supplies")

# Layouts
gds = {}
for level in LEVELS:
    path = f"{handoff}/gds/{level}.gds"
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        check(False, f"{path}: {error}")
        continue
    tops = [cell.name for cell in layout.top_cells()]
    if not check(tops == [level], f"{path}: top cells {tops}, expected {level}"):
        continue
    gds[level] = layout
    top = layout.cell(level)
    size = size_um(top.bbox(), layout.dbu)
    check(level not in lef_sizes or size == lef_sizes[level],
          f"{path}: {size[0]} x {size[1]} um, the abstract {lef_sizes.get(level)}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    check(all(name.startswith("fakeram_") for name in empty), f"{path}: empty cells {empty}")
    print(f"gds {level}: {size[0]} x {size[1]} um, {layout.cells()} cells, empty (SRAM abstracts): {empty or 'none'}")

# The top's GDS holds each partition's own layout, placed as often as the netlist has it
if "nre_top" in gds:
    layout = gds["nre_top"]
    top = layout.cell("nre_top")
    for partition, count in PARTITIONS.items():
        cell = layout.cell(partition)
        if not check(cell is not None, f"top GDS: no cell {partition}"):
            continue
        placed = sum(instance.size() for instance in top.each_inst() if instance.cell.name == partition)
        check(placed == count, f"top GDS: {placed} instances of {partition}, expected {count}")
        if partition in gds:
            own = gds[partition].cell(partition)
            same = check(own_contents(cell) == own_contents(own) and cell.bbox() == own.bbox(),
                         f"top GDS: {partition} differs from {partition}'s own GDS")
            if same and placed == count:
                print(f"top gds: {placed} x {partition}, the same shapes and cells as {partition}'s own GDS")

for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(1)
print("PASS: abstracts and layouts of nre_lane, nre_estimator and nre_top")
