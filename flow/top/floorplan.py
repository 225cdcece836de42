import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lib"))

import odb

import level
import pins
import scan

source, target = sys.argv[1], sys.argv[2]
tech, design = level.open_design()
config = level.Config(design, "flow/top/config.tcl")
tcl = config.tcl
tcl(f"set_thread_count {config.text('THREADS')}")
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
os.makedirs(config.text("REPORTS"), exist_ok=True)
report = open(f"{config.text('REPORTS')}/floorplan.txt", "w")


def units(microns):
    return int(round(microns * dbu))


def snap_up(value, pitch):
    return math.ceil(round(value / pitch, 6)) * pitch


def note(text):
    print(text)
    report.write(text + "\n")


# tiles: every instance of the hardened block
tiles = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
orient = config.pairs("FP_TILES")
if sorted(tiles) != sorted(orient):
    sys.exit(f"floorplan: tiles {sorted(tiles)} in the netlist, {sorted(orient)} in FP_TILES")
master = next(iter(tiles.values())).getMaster()
tile_w = master.getWidth() / dbu
tile_h = master.getHeight() / dbu

# die from two tiles with the channel, and two tiles with the spine
pitch_x, pitch_y = (float(value) for value in config.list("FP_TRACK_PITCH"))
channel = config.number("FP_CHANNEL")
spine = config.number("FP_SPINE")
margin = config.number("FP_MARGIN")
need_w = 2 * tile_w + channel + 2 * margin
need_h = 2 * tile_h + spine + 2 * margin
side = snap_up(max(need_w, need_h), 2 * pitch_x)
block.setDieArea(odb.Rect(0, 0, units(side), units(side)))

# a mirrored tile has its origin on the far edge, so that edge goes on the track pitch
west = snap_up((side - 2 * tile_w - channel) / 2, pitch_x)
east_right = snap_up(west + 2 * tile_w + channel, pitch_x)
east = east_right - tile_w
south = snap_up((side - 2 * tile_h - spine) / 2, pitch_y)
north_top = snap_up(south + 2 * tile_h + spine, pitch_y)
north = north_top - tile_h
spine_bottom = south + tile_h

note(f"tile {master.getName()} {tile_w:.3f} x {tile_h:.3f} um")
note(f"width 2 x {tile_w:.3f} + channel {channel:.2f} + 2 x margin {margin:.2f} = {need_w:.3f} um")
note(f"height 2 x {tile_h:.3f} + spine {spine:.2f} + 2 x margin {margin:.2f} = {need_h:.3f} um")
note(f"die {side:.3f} x {side:.3f} um")
note(f"channel {east - west - tile_w:.3f} um, spine {north - spine_bottom:.3f} um")

corner = {"R0": (west, south), "MX": (west, north), "MY": (east, south), "R180": (east, north)}
for name, inst in sorted(tiles.items()):
    inst.setOrient(orient[name])
    x, y = corner[orient[name]]
    inst.setLocation(units(x), units(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    note(f"{name} {orient[name]} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} to {box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f}")

# rows in the spine only, a halo clear of the tiles' pin edges
site = next(lib.findSite(config.text("SITE")) for lib in design.getDb().getLibs() if lib.findSite(config.text("SITE")))
for row in list(block.getRows()):
    odb.dbRow_destroy(row)
row_halo = config.number("FP_ROW_HALO")
row_height = site.getHeight() / dbu
row_bottom = snap_up(spine_bottom + row_halo, pitch_y)
rows = int((north - row_halo - row_bottom) // row_height)
sites = int(round((east_right - west) / (site.getWidth() / dbu)))
for index in range(rows):
    y = units(row_bottom + index * row_height)
    odb.dbRow_create(block, f"ROW_{index}", site, units(west), y, "R0" if index % 2 == 0 else "MX",
                     "HORIZONTAL", sites, site.getWidth())
spine_rows = odb.Rect(units(west), units(row_bottom), units(west) + sites * site.getWidth(),
                      units(row_bottom) + rows * site.getHeight())
note(f"spine rows {rows} of {sites} sites, y {row_bottom:.3f} to {spine_rows.yMax() / dbu:.3f} um")

# the core holds the tiles and the spine, so the placer sees the tiles as fixed blocks
block.setCoreArea(odb.Rect(units(west), units(south), units(east_right), units(north_top)))

# tracks on the cells' grid from the die origin, which the tiles share
low, high = config.list("FP_SIGNAL_LAYERS")
names = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
for name in names[names.index(low):names.index(high) + 1]:
    tcl(f"make_tracks {name} -x_offset 0 -x_pitch {pitch_x} -y_offset 0 -y_pitch {pitch_y}")
for name in names[names.index(high) + 1:]:
    tcl(f"make_tracks {name}")

# the plain channel holds no cells
for bottom, top in ((south, spine_bottom), (north, north_top)):
    odb.dbBlockage_create(block, units(west + tile_w), units(bottom), units(east), units(top))
note(f"channel blockage x {west + tile_w:.3f} to {east:.3f} um, outside the spine")

# top pins on the west edge at the spine, in groups and in bit order
groups = config.pairs("FP_PIN_GROUPS")
ordered = []
for group, patterns in groups.items():
    members = [bterm for bterm in pins.match(block, config.words(patterns)) if bterm not in ordered]
    ordered.extend(members)
    note(f"pin group {group}: {len(members)} ports")
signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
missing = [bterm.getName() for bterm in signals if bterm not in ordered]
if missing:
    sys.exit(f"floorplan: ports in no pin group: {' '.join(missing)}")

# neighbouring pins alternate between two layers, so each layer keeps twice the pitch
layers = [tech.getDB().getTech().findLayer(name) for name in config.list("FP_PIN_LAYERS")]
pin_pitch = units(config.number("FP_PIN_PITCH"))
depth = units(config.number("FP_PIN_DEPTH"))
middle = units((spine_bottom + north) / 2)
first = middle - (len(ordered) - 1) * pin_pitch // 2
first -= first % units(pitch_y)
for index, bterm in enumerate(ordered):
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    layer = layers[index % len(layers)]
    y = first + index * pin_pitch
    half = layer.getWidth() // 2
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, 0, y - half, depth, y + half)
    bpin.setPlacementStatus("FIRM")
note(f"pins y {first / dbu:.3f} to {(first + (len(ordered) - 1) * pin_pitch) / dbu:.3f} um on the west edge")

# scan flops before the grid, since scan replacement on a gridded database is unsafe
replaced = scan.replace(block, config.pairs("SCAN_TWIN"), config.text("SCAN_ENABLE"))
note(f"scan flops {replaced}")

cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu ** 2
spine_area = spine_rows.dx() * spine_rows.dy() / dbu ** 2
note(f"cells {len(cells)}, {cell_area:.0f} um2, {100 * cell_area / spine_area:.1f} % of the spine rows")
if cell_area > config.number("FP_SPINE_UTIL_MAX") * spine_area:
    sys.exit(f"floorplan: cells fill more than {100 * config.number('FP_SPINE_UTIL_MAX'):.0f} % of the spine rows")

report.close()
design.writeDb(target)
