import re
import sys
import time

import pya

# the reader takes the LEF files by absolute path, since a technology file counts them from the DEF's folder
# and a DEF read elsewhere would lose its vias with only a warning
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# the cells' abstracts give way to their layouts; the vias that the DEF reader made stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(layout.cell(design))

# the kit's SRAM views hold a few empty bit-cell wrappers
allowed_empty = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not (allowed_empty and allowed_empty.match(cell.name)):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} cells without layout or parent")

# fill in the top cell: squares in tiles on one grid for the whole die, so that squares of neighbouring free
# polygons keep their spacing, and what that leaves tiled once more on a grid shifted by half a pitch
def layer_region(cell, layer, datatype):
    return pya.Region(cell.begin_shapes_rec(merged.layer(layer, datatype)), shape_store)


def grid_fill(cell, layer, free, size, pitch_x, pitch_y, offset_y):
    dbu = merged.dbu
    side = int(round(size / dbu))
    step_x = int(round(pitch_x / dbu))
    step_y = int(round(pitch_y / dbu))
    name = f"fill_square_{layer}"
    square = merged.create_cell(name)
    square.shapes(merged.layer(layer, 22)).insert(pya.Box(0, 0, side, side))
    work = merged.create_cell(f"fill_work_{layer}")
    footprint = pya.Box(0, 0, side, side)
    origin = cell.bbox().p1 + pya.Vector(0, int(round(offset_y / dbu)))
    work.fill_region(free, square.cell_index(), footprint, pya.Vector(step_x, 0), pya.Vector(0, step_y), origin)
    work.flatten(False)
    first = pya.Region(work.shapes(merged.layer(layer, 22)))
    # the second pass keeps the fill spacing to the first one in every direction
    remaining = free - first.sized(min(step_x, step_y) - side)
    work.fill_region(remaining, square.cell_index(), footprint, pya.Vector(step_x, 0), pya.Vector(0, step_y),
                     origin + pya.Vector(step_x // 2, step_y // 2))
    work.flatten(True)
    shapes = pya.Region(work.shapes(merged.layer(layer, 22)))
    merged.delete_cell(work.cell_index())
    if merged.has_cell(name):
        merged.delete_cell(merged.cell(name).cell_index())
    return shapes


# what the squares leave is cut on a grid from the cell's corner into pieces no longer than the filler's max
# width and opened to its min width. A piece that is still too narrow or too near another one (a diagonal
# neck between two openings) is dropped.
def gap_fill(cell, free, width, length, space):
    dbu = merged.dbu
    half = int(round(width / dbu / 2))
    gap = int(round(space / dbu))
    step = int(round(length / dbu)) + gap
    frame = cell.bbox()
    cuts = pya.Region()
    for x in range(frame.left + step - gap, frame.right, step):
        cuts.insert(pya.Box(x, frame.bottom, x + gap, frame.top))
    for y in range(frame.bottom + step - gap, frame.top, step):
        cuts.insert(pya.Box(frame.left, y, frame.right, y + gap))
    pieces = (free - cuts).sized(-half).sized(half)
    # a flaw between two corners comes as a pair of points, so its marker is grown by one unit to keep it
    flaws = pieces.width_check(2 * half).polygons(1) + pieces.space_check(gap).polygons(1)
    return pieces - pieces.interacting(flaws)


def outline(cell):
    keep = int(edge_keep / merged.dbu)
    return pya.Region(cell.bbox().enlarged(-keep, -keep))


# metal: off drawn metal and pins, the layer's no-fill marks, TRANS and, below the macros' own top
# layer, the macros
def fill_metal(cell, layer, size, pitch_x, pitch_y, offset_y, keep, skip_macros, pieces):
    dbu = merged.dbu
    blocked = (layer_region(cell, layer, 0) + layer_region(cell, layer, 2)).sized(int(keep / dbu))
    blocked += layer_region(cell, layer, 23)
    blocked += layer_region(cell, 26, 0).sized(int(trans_keep / dbu))
    if skip_macros:
        for instance in cell.each_inst():
            if macro_pattern.match(instance.cell.name):
                blocked.insert(instance.bbox())
    free = outline(cell) - blocked
    shapes = grid_fill(cell, layer, free, size, pitch_x, pitch_y, offset_y)
    if pieces != "-":
        width, length, space = (float(word) for word in pieces.split("/"))
        shapes += gap_fill(cell, free - shapes.sized(int(round(space / dbu))), width, length, space)
    cell.shapes(merged.layer(layer, 22)).insert(shapes)
    return shapes.area() * dbu * dbu


# Activ: a device layer, so it stays off every cell's outline, fill cells included; the keep-out covers
# wells that reach past an outline
def fill_activ(cell, size, pitch, keep):
    dbu = merged.dbu
    blocked = pya.Region()
    for instance in cell.each_inst():
        blocked.insert(instance.bbox())
    blocked = blocked.sized(int(keep / dbu))
    shapes = grid_fill(cell, 1, outline(cell) - blocked, size, pitch, pitch, 0.0)
    cell.shapes(merged.layer(1, 22)).insert(shapes)
    return shapes.area() * dbu * dbu


if fill:
    shape_store = pya.DeepShapeStore()
    shape_store.threads = 4
    words = fill.split()
    trans_keep, edge_keep = float(words[0]), float(words[1])
    macro_pattern = re.compile(words[2])
    activ_size, activ_pitch, activ_keep = (float(word) for word in words[3:6])
    area = merged_top.bbox().area() * merged.dbu ** 2
    start = time.time()
    filled = fill_activ(merged_top, activ_size, activ_pitch, activ_keep)
    print(f"gds: Activ fill {filled:.0f} um2, {100 * filled / area:.2f} % of the die, {time.time() - start:.0f} s")
    for index in range(6, len(words), 7):
        name, layer, size, pitch, keep, skip_macros, pieces = words[index:index + 7]
        # a pitch is one value, or across/up/grid offset up for layers that follow the rows
        pitch_x, pitch_y, offset_y = (pitch.split("/") + [pitch, "0.0"])[:3]
        start = time.time()
        filled = fill_metal(merged_top, int(layer), float(size), float(pitch_x), float(pitch_y), float(offset_y),
                            float(keep), skip_macros == "1", pieces)
        print(f"gds: {name} fill {filled:.0f} um2, {100 * filled / area:.2f} % of the die, {time.time() - start:.0f} s")

# no dates in the stream, so that two builds of one layout give the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(out_file, options)
print(f"gds: {out_file} written, {sum(1 for _ in merged.each_cell())} cells")
