import argparse
import collections
import sys

import klayout.db as db

# Metal1 to Metal5 and Via1 to Via4, whose drawn shapes and fill the ECO may change
ROUTING_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67}
DRAWN = 0
FILL = 22
LISTED = 30


def arguments():
    parser = argparse.ArgumentParser(description="An ECO's merged GDS against its start's: the routing layers may "
                                                 "change only in windows around the changed routes, every other "
                                                 "layer and every cell must be equal.")
    parser.add_argument("start", help="GDS before the ECO")
    parser.add_argument("eco", help="GDS after the ECO")
    parser.add_argument("--top", default="tvd_top")
    parser.add_argument("--margin", type=float, default=10.0,
                        help="window around each changed route (um) in which fill may change")
    parser.add_argument("--report", help="file to write the listing to as well")
    return parser.parse_args()


def read(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"compare_gds: no cell {top} in {path}")
    return layout, cell


def top_shapes(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


# each cell's shapes by layer, counted and bounded, and its instances, for the cells below the top
def cell_summary(layout, cell):
    summary = []
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            info = layout.get_info(index)
            summary.append((info.layer, info.datatype, shapes.size(), str(cell.bbox(index))))
    children = sorted((layout.cell(instance.cell_index).name, str(instance.trans), instance.size())
                      for instance in cell.each_inst())
    return (tuple(sorted(summary)), tuple(children))


def top_instances(layout, cell):
    found = collections.Counter()
    boxes = {}
    for instance in cell.each_inst():
        key = (layout.cell(instance.cell_index).name, str(instance.trans), instance.na, instance.nb, str(instance.a),
               str(instance.b))
        found[key] += 1
        boxes[key] = instance.bbox()
    return found, boxes


def via_cell_layers(layout, name):
    cell = layout.cell(name)
    return {layout.get_info(index).layer for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}


def main():
    args = arguments()
    start, start_top = read(args.start, args.top)
    eco, eco_top = read(args.eco, args.top)
    if start.dbu != eco.dbu:
        sys.exit(f"compare_gds: database units {start.dbu} against {eco.dbu}")
    lines = []
    failures = []

    # cells below the top: the same cells with the same content
    start_cells = {cell.name: cell for cell in start.each_cell() if cell.cell_index() != start_top.cell_index()}
    eco_cells = {cell.name: cell for cell in eco.each_cell() if cell.cell_index() != eco_top.cell_index()}
    for name in sorted(set(start_cells) | set(eco_cells)):
        if name not in start_cells or name not in eco_cells:
            if not (name.startswith("VIA_") and name in eco_cells
                    and via_cell_layers(eco, name) <= ROUTING_LAYERS):
                failures.append(f"cell {name}: only in {'the ECO' if name in eco_cells else 'the start'}")
            continue
        if cell_summary(start, start_cells[name]) != cell_summary(eco, eco_cells[name]):
            failures.append(f"cell {name}: content differs")

    # the top's instances: only routing vias may differ, and they mark changed routes
    start_instances, start_boxes = top_instances(start, start_top)
    eco_instances, eco_boxes = top_instances(eco, eco_top)
    changed = db.Region()
    moved_vias = 0
    for key in sorted(set(start_instances) | set(eco_instances)):
        if start_instances[key] == eco_instances[key]:
            continue
        name, trans = key[:2]
        layout, boxes = (eco, eco_boxes) if eco_instances[key] > start_instances[key] else (start, start_boxes)
        if name.startswith("VIA_") and via_cell_layers(layout, name) <= ROUTING_LAYERS:
            changed.insert(boxes[key])
            moved_vias += 1
        else:
            failures.append(f"top instance {name} at {trans}: {start_instances[key]} against {eco_instances[key]}")

    # the top's own shapes, layer by layer
    layers = sorted({(start.get_info(index).layer, start.get_info(index).datatype) for index in start.layer_indexes()}
                    | {(eco.get_info(index).layer, eco.get_info(index).datatype) for index in eco.layer_indexes()})
    fill_changes = {}
    for layer, datatype in layers:
        difference = top_shapes(start, start_top, layer, datatype) ^ top_shapes(eco, eco_top, layer, datatype)
        if difference.is_empty():
            continue
        if layer in ROUTING_LAYERS and datatype == DRAWN:
            changed += difference
        elif layer in ROUTING_LAYERS and datatype == FILL:
            fill_changes[layer] = difference
        else:
            failures.append(f"layer {layer}/{datatype}: {difference.area() * start.dbu ** 2:.3f} um2 differ")

    # fill may change only in windows around the changed routes
    margin = int(round(args.margin / start.dbu))
    windows = changed.merged().sized(margin)
    lines.append(f"changed routes {changed.merged().area() * start.dbu ** 2:.3f} um2 on the routing layers, "
                 f"{moved_vias} via placements, windows {windows.count()} of {windows.area() * start.dbu ** 2:.1f} um2 "
                 f"at {args.margin} um")
    for layer, difference in sorted(fill_changes.items()):
        outside = difference - windows
        lines.append(f"fill on layer {layer}: {difference.area() * start.dbu ** 2:.3f} um2 changed, "
                     f"{outside.area() * start.dbu ** 2:.3f} um2 outside the windows")
        if not outside.is_empty():
            box = outside.bbox()
            failures.append(f"fill on layer {layer} changed outside the windows, first at "
                            f"({box.left * start.dbu:.3f}, {box.bottom * start.dbu:.3f})")

    lines += failures[:LISTED]
    if len(failures) > LISTED:
        lines.append(f"{len(failures) - LISTED} more differences")
    lines.append(f"compare_gds: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
