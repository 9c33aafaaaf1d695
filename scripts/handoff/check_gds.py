# GDS of one level read back in KLayout: top cell, merged cells, geometry and outline

import re
import sys

import klayout.db as db

check = "handoff-check gds"
failed = 0


def verdict(passed, message):
    global failed
    if not passed:
        failed += 1
    print(f"{'PASS' if passed else 'FAIL'} {check}: {label} {message}", flush=True)


def stop(message):
    print(f"FAIL {check}: {label} {message}", flush=True)
    sys.exit(1)


def die_area(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return db.DBox(x0, y0, x1, y1)
            if line.startswith("COMPONENTS"):
                break
    stop(f"no UNITS and rectangular DIEAREA in the header of {path}")


def shape_count(layout, cell):
    total = 0
    for layer in layout.layer_indexes():
        iterator = cell.begin_shapes_rec(layer)
        while not iterator.at_end():
            total += 1
            iterator.next()
            if total >= 1000:
                return total
    return total


def flat_region(cell, layer):
    return db.Region(cell.begin_shapes_rec(layer))


for name in ("gds", "die_def", "top", "cells"):
    if name not in globals():
        print(f"FAIL {check}: variable {name} not given", flush=True)
        sys.exit(1)
# Results are named by level, which is the top cell unless given.
label = globals().get("level", top)

# read and top cell
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    stop(f"{gds} does not read: {error}")
tops = [cell.name for cell in layout.top_cells()]
verdict(tops == [top], f"top cells of {gds}: {', '.join(tops) or 'none'}")
if top not in tops:
    sys.exit(1)
top_cell = layout.cell(layout.cell_by_name(top))

# outline against the DEF's die
box = top_cell.dbbox()
die = die_area(die_def)
tolerance = layout.dbu / 2
same = all(abs(a - b) <= tolerance for a, b in
           ((box.left, die.left), (box.bottom, die.bottom), (box.right, die.right), (box.top, die.top)))
verdict(same, f"bounding box {box} against the die area {die} of {die_def}")

# merged cells, their copies at the top and their geometry
for entry in cells.split():
    name, count = entry.rsplit(":", 1)
    if not layout.has_cell(name):
        verdict(False, f"no cell {name}")
        continue
    index = layout.cell_by_name(name)
    cell = layout.cell(index)
    placed = sum(1 for instance in top_cell.each_inst() if instance.cell_index == index)
    shapes = shape_count(layout, cell)
    verdict(placed == int(count) and shapes > 0 and not cell.dbbox().empty(),
            f"cell {name}: {placed} placed of {count}, bounding box {cell.dbbox()}, "
            f"{'geometry' if shapes else 'no geometry'}")

# A cell placed at the top that the merge found no layout for stays empty.
placed_cells = [layout.cell(index) for index in top_cell.each_child_cell()]
empty = sorted(cell.name for cell in placed_cells if shape_count(layout, cell) == 0)
verdict(not empty, f"{len(placed_cells)} cells placed at the top, {len(empty)} without geometry"
        + (f": {', '.join(empty[:5])}" if empty else ""))

# The merge keeps the partition's own copies of cells and vias under a
# suffixed name. Each must hold the same geometry as the cell it copies.
renamed = sorted(cell.name for cell in layout.each_cell() if re.search(r"\$\d+$", cell.name))
unlike = []
for name in renamed:
    original = re.sub(r"\$\d+$", "", name)
    if not layout.has_cell(original):
        unlike.append(f"{name} (no {original})")
        continue
    copy = layout.cell(layout.cell_by_name(name))
    first = layout.cell(layout.cell_by_name(original))
    if any(not (flat_region(copy, layer) ^ flat_region(first, layer)).is_empty() for layer in layout.layer_indexes()):
        unlike.append(name)
verdict(not unlike, f"{len(renamed)} cells copied in by the merge under a suffixed name, "
        f"{len(unlike)} unlike their originals" + (f": {', '.join(unlike[:5])}" if unlike else ""))

# The merged partition must hold exactly the geometry of its own GDS, layer by
# layer. Cell names can differ, so the flattened shapes are compared.
if "partition_gds" in globals() and "partition" in globals():
    own = db.Layout()
    try:
        own.read(partition_gds)
    except RuntimeError as error:
        stop(f"{partition_gds} does not read: {error}")
    if not layout.has_cell(partition) or not own.has_cell(partition):
        verdict(False, f"no cell {partition} in both {gds} and {partition_gds}")
    else:
        merged = layout.cell(layout.cell_by_name(partition))
        original = own.cell(own.cell_by_name(partition))
        layers = {(info.layer, info.datatype) for info in (layout.get_info(i) for i in layout.layer_indexes())}
        layers |= {(info.layer, info.datatype) for info in (own.get_info(i) for i in own.layer_indexes())}
        differing = []
        polygons = 0
        for number, datatype in sorted(layers):
            regions = []
            for source, cell in ((layout, merged), (own, original)):
                index = source.find_layer(number, datatype)
                regions.append(db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region())
            polygons += regions[1].count()
            if not (regions[0] ^ regions[1]).is_empty():
                differing.append(f"{number}/{datatype}")
        verdict(not differing and polygons > 0,
                f"merged {partition} against {partition_gds}: {polygons} polygons on {len(layers)} layers, "
                f"{len(differing)} layers differ" + (f": {', '.join(differing[:5])}" if differing else ""))

if failed:
    print(f"FAIL {check}: {label} {gds} fails {failed} checks", flush=True)
    sys.exit(1)
print(f"PASS {check}: {label} {gds} reads back with its cells and outline", flush=True)
