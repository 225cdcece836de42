import fnmatch

import odb

from level import natural_key


def match(block, patterns):
    """Ports in the order of the patterns, each group sorted by name and bit."""
    chosen = []
    seen = set()
    for pattern in patterns:
        group = [bterm for bterm in block.getBTerms()
                 if fnmatch.fnmatchcase(bterm.getName(), pattern) and bterm.getName() not in seen]
        group.sort(key=lambda bterm: natural_key(bterm.getName()))
        chosen.extend(group)
        seen.update(bterm.getName() for bterm in group)
    return chosen


def place(block, bterms, side, layer_name, start, end, pitch, depth):
    """Spread the ports evenly over [start, end] along one die edge, centred on the layer's tracks."""
    tech = block.getDb().getTech()
    layer = tech.findLayer(layer_name)
    width = layer.getWidth()
    die = block.getDieArea()
    if not bterms:
        return
    step = (end - start) / max(len(bterms), 1)
    if step < pitch:
        raise SystemExit(f"pins: {len(bterms)} ports on {side} from {start} to {end} need a pitch of {pitch}")
    half = width // 2
    for index, bterm in enumerate(bterms):
        centre = start + step * (index + 0.5)
        centre = int(round(centre / pitch)) * pitch
        for bpin in list(bterm.getBPins()):
            odb.dbBPin_destroy(bpin)
        bpin = odb.dbBPin_create(bterm)
        if side == "north":
            box = (centre - half, die.yMax() - depth, centre + half, die.yMax())
        elif side == "south":
            box = (centre - half, die.yMin(), centre + half, die.yMin() + depth)
        elif side == "east":
            box = (die.xMax() - depth, centre - half, die.xMax(), centre + half)
        elif side == "west":
            box = (die.xMin(), centre - half, die.xMin() + depth, centre + half)
        else:
            raise SystemExit(f"pins: unknown side {side}")
        odb.dbBox_create(bpin, layer, *box)
        bpin.setPlacementStatus("FIRM")


def side_of(block, bterm):
    """The die edge that a placed port touches, or None."""
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.yMax() == die.yMax():
                return "north"
            if box.yMin() == die.yMin():
                return "south"
            if box.xMax() == die.xMax():
                return "east"
            if box.xMin() == die.xMin():
                return "west"
    return None
