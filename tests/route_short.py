import argparse
import sys

import odb


def arguments():
    parser = argparse.ArgumentParser(description="Routed top database with one planted Metal3 short to VSS, for the "
                                                 "router marker check.")
    parser.add_argument("source", help="routed database to read")
    parser.add_argument("target", help="database to write")
    parser.add_argument("--layer", default="Metal3")
    return parser.parse_args()


def landings(block, layer):
    for swire in block.findNet("VSS").getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia() or sbox.getBlockVia() is None:
                continue
            for box in sbox.getBlockVia().getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                    x, y = sbox.getViaXY()
                    yield odb.Rect(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


def main():
    args = arguments()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.source)
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer(args.layer)
    if layer is None:
        sys.exit(f"route_short: no layer {args.layer}")
    die = block.getDieArea()
    centre = odb.Point((die.xMin() + die.xMax()) // 2, (die.yMin() + die.yMax()) // 2)

    # the VSS via stack landing nearest the die centre, and a routed signal net of the cell nearest to it
    found = sorted(landings(block, args.layer),
                   key=lambda rect: abs(rect.xCenter() - centre.x()) + abs(rect.yCenter() - centre.y()))
    if not found:
        sys.exit(f"route_short: no VSS via landing on {args.layer}")
    landing = found[0]
    nets = []
    for inst in block.getInsts():
        box = inst.getBBox()
        distance = abs((box.xMin() + box.xMax()) // 2 - landing.xCenter()) + \
            abs((box.yMin() + box.yMax()) // 2 - landing.yCenter())
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() == "SIGNAL" and net.getWire() is not None:
                nets.append((distance, net.getName(), net))
    if not nets:
        sys.exit("route_short: no routed signal net")
    distance, name, net = min(nets)

    # a wire of the layer's default width along the landing, added to the net's routes
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(landing.xMin(), landing.yCenter())
    encoder.addPoint(landing.xMax(), landing.yCenter())
    encoder.end()
    dbu = block.getDbUnitsPerMicron()
    print(f"route_short: {name} drawn on {args.layer} over the VSS landing at "
          f"({landing.xMin() / dbu:.3f}, {landing.yCenter() / dbu:.3f}) - ({landing.xMax() / dbu:.3f}, "
          f"{landing.yCenter() / dbu:.3f})")
    odb.write_db(db, args.target)


main()
