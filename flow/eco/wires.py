import argparse
import sys

import odb


def arguments():
    parser = argparse.ArgumentParser(description="Wires of a metal-only ECO: the held nets made special for the "
                                                 "router's scratch session, and the routed nets spliced back.")
    steps = parser.add_subparsers(dest="step", required=True)
    hold = steps.add_parser("hold", help="every net off the list made special, the listed nets unrouted, as DEF")
    hold.add_argument("database", help="edited database")
    hold.add_argument("nets", help="file of the ECO's nets, one a line")
    hold.add_argument("def_file", help="DEF to write for the scratch session")
    splice = steps.add_parser("splice", help="the listed nets' wires from the scratch session into the edited database")
    splice.add_argument("database", help="edited database")
    splice.add_argument("nets", help="file of the ECO's nets, one a line")
    splice.add_argument("routed", help="routed database of the scratch session")
    splice.add_argument("target", help="database to write")
    return parser.parse_args()


def read_db(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"wires: cannot read {path}")
    return db, db.getChip().getBlock()


# a name as it stands in the list, or with its bus brackets escaped as the database keeps them
def find_net(block, name):
    net = block.findNet(name)
    if net is None:
        net = block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    return net


def eco_nets(block, path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        sys.exit(f"wires: {path} names no net")
    nets = []
    for name in names:
        net = find_net(block, name)
        if net is None:
            sys.exit(f"wires: {path}: no net {name}")
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            sys.exit(f"wires: {path}: {name} is a supply or special net")
        nets.append(net)
    return nets


def wire_shapes(wire):
    walk = odb.dbWirePathItr()
    walk.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while walk.getNextPath(path):
        while walk.getNextShape(piece):
            yield piece.shape


# A held net's routed shapes become special wires of the net, so that the router takes them as fixed
# metal of that net and never rips them up.
def make_special(net):
    wire = net.getWire()
    if wire is not None:
        special = odb.dbSWire.create(net, "FIXED")
        for shape in wire_shapes(wire):
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                odb.dbSBox.create(special, via, x, y, "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox.create(special, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                  "NONE")
        odb.dbWire.destroy(wire)
    net.setSpecial()


def hold(args):
    db, block = read_db(args.database)
    routed = {net.getName() for net in eco_nets(block, args.nets)}
    held = 0
    for net in block.getNets():
        net.clearGuides()
        if net.getName() in routed:
            if net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
        elif not net.isSpecial():
            make_special(net)
            held += 1
    odb.write_def(block, args.def_file)
    print(f"wires: {held} nets held as special wires, {len(routed)} nets left to route, {args.def_file} written")


# A patch's offsets from the path's last point, read from the wire's data, since the decoder's getRect
# takes its results by reference, which the Python binding cannot return. The patch's opcode is followed
# by three operands.
def rect_offsets(wire, index):
    codes = [wire.getOpcode(index + step) & 0x1f for step in range(4)]
    if codes != [14, 11, 11, 11]:
        sys.exit(f"wires: {wire.getNet().getName()}: unexpected patch encoding {codes} at {index}")
    return [wire.getData(index + step) for step in range(4)]


# a net's wire as the decoder reads it, one tuple a path start, point, via or patch, by name and coordinates
def wire_steps(wire):
    if wire is None:
        return []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    steps = []
    code = decoder.next()
    while code != odb.dbWireDecoder.END_DECODE:
        if code == odb.dbWireDecoder.PATH:
            steps.append(("path", decoder.getLayer().getName(), decoder.getWireType()))
        elif code in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            steps.append(("branch", code, decoder.getJunctionValue(), decoder.getLayer().getName(),
                          decoder.getWireType()))
        elif code == odb.dbWireDecoder.POINT:
            steps.append(("point", *decoder.getPoint()))
        elif code == odb.dbWireDecoder.POINT_EXT:
            steps.append(("point", *decoder.getPoint_ext()))
        elif code == odb.dbWireDecoder.TECH_VIA:
            steps.append(("via", decoder.getTechVia().getName()))
        elif code == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            steps.append(("via", via.getName(), tuple(sorted(box_key(box) for box in via.getBoxes()))))
        elif code == odb.dbWireDecoder.RECT:
            steps.append(("patch", *rect_offsets(wire, decoder.getJunctionId())))
        elif code == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            steps.append(("iterm", iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif code == odb.dbWireDecoder.BTERM:
            steps.append(("bterm", decoder.getBTerm().getName()))
        elif code == odb.dbWireDecoder.RULE:
            steps.append(("rule", decoder.getRule().getName()))
        else:
            raise ValueError(f"{wire.getNet().getName()}: wire opcode {code} not read")
        code = decoder.next()
    return steps


def box_key(box):
    layer = box.getTechLayer()
    return (layer.getName() if layer is not None else "", box.xMin(), box.yMin(), box.xMax(), box.yMax())


# A routed net's wire, decoded path by path and encoded again on the target net, with layers and vias
# taken by name, since the two databases number them apart.
def copy_wire(source, net):
    block = net.getBlock()
    tech = block.getTech()
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    junctions = {}
    code = decoder.next()
    while code != odb.dbWireDecoder.END_DECODE:
        if code == odb.dbWireDecoder.PATH:
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif code == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif code == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], tech.findLayer(decoder.getLayer().getName()),
                                 decoder.getWireType())
        elif code == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()],
                                       tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif code == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif code == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif code == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif code == odb.dbWireDecoder.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                sys.exit(f"wires: {net.getName()}: via {decoder.getVia().getName()} is not in the target block")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif code == odb.dbWireDecoder.RECT:
            encoder.addRect(*rect_offsets(source, decoder.getJunctionId()))
        else:
            sys.exit(f"wires: {net.getName()}: wire opcode {code} is not copied")
        code = decoder.next()
    encoder.end()


def splice(args):
    db, block = read_db(args.database)
    scratch, routed = read_db(args.routed)
    nets = eco_nets(block, args.nets)
    unrouted = []
    for net in nets:
        source = routed.findNet(net.getName())
        if source is None:
            sys.exit(f"wires: {args.routed}: no net {net.getName()}")
        if source.getWire() is None:
            if net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
            if net.getITermCount() + net.getBTermCount() > 1:
                unrouted.append(net.getName())
            continue
        copy_wire(source.getWire(), net)
        if wire_steps(net.getWire()) != wire_steps(source.getWire()):
            sys.exit(f"wires: {net.getName()}: the spliced wire differs from the scratch session's")
        net.clearGuides()
    if unrouted:
        sys.exit(f"wires: {len(unrouted)} nets with pins left unrouted: {' '.join(unrouted)}")
    odb.write_db(db, args.target)
    print(f"wires: {len(nets)} nets spliced into {args.target}")


def main():
    args = arguments()
    if args.step == "hold":
        hold(args)
    else:
        splice(args)


if __name__ == "__main__":
    main()
