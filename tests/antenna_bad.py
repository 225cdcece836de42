#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

LAYERS = ["activ", "gatpoly", "cont", "metal1", "via1", "metal2", "via2", "metal3"]


def arguments():
    parser = argparse.ArgumentParser(description="Layout that breaks the antenna rule, for the strict antenna check.")
    parser.add_argument("gds", help="GDS to write")
    parser.add_argument("--top", default="antenna_bad")
    return parser.parse_args()


def kit_layers():
    deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                        "rule_decks", "antenna.drc")
    if not os.path.isfile(deck):
        sys.exit(f"antenna_bad: no kit antenna deck at {deck}")
    with open(deck) as handle:
        found = dict((name, (int(number), int(datatype))) for name, number, datatype in
                     re.findall(r"^(\w+)_drw = get_polygons\((\d+), (\d+)\)", handle.read(), flags=re.M))
    missing = [name for name in LAYERS if name not in found]
    if missing:
        sys.exit(f"antenna_bad: the kit deck defines no layer for {', '.join(missing)}")
    return found


def main():
    args = arguments()
    numbers = kit_layers()
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)
    layers = dict((name, layout.layer(*numbers[name])) for name in LAYERS)

    def box(name, x1, y1, x2, y2, dx=0.0):
        top.shapes(layers[name]).insert(db.DBox(x1 + dx, y1, x2 + dx, y2))

    def gate_with_wires(dx, metal1_length, metal2_length):
        box("activ", 0.0, 0.0, 1.0, 0.6, dx)
        box("gatpoly", 0.435, -0.2, 0.565, 1.4, dx)
        box("gatpoly", 0.35, 1.0, 0.65, 1.4, dx)
        box("cont", 0.42, 1.12, 0.58, 1.28, dx)
        box("metal1", 0.3, 1.0, 0.7, 1.4, dx)
        box("metal1", 0.4, 1.0, 0.6, 1.4 + metal1_length, dx)
        box("via1", 0.405, 1.205 + metal1_length, 0.595, 1.395 + metal1_length, dx)
        box("metal2", 0.4, 1.0 + metal1_length, 0.6, 1.4 + metal1_length + metal2_length, dx)

    def diode(dx, y):
        box("activ", 2.0, y, 2.6, y + 0.6, dx)
        box("cont", 2.22, y + 0.22, 2.38, y + 0.38, dx)
        box("metal1", 2.1, y + 0.1, 2.5, y + 0.5, dx)
        box("via1", 2.205, y + 0.205, 2.395, y + 0.395, dx)
        box("metal2", 2.1, y + 0.1, 2.5, y + 0.5, dx)

    # unprotected gate, ratio 297 after Metal1
    gate_with_wires(0.0, 115.0, 40.0)

    # diode joined only by Metal3, ratio 156 after Metal1 and 260 after Metal2
    gate_with_wires(10.0, 60.0, 40.0)
    diode(10.0, 80.0)
    box("via2", 2.205, 80.205, 2.395, 80.395, 10.0)
    box("via2", 0.405, 80.205, 0.595, 80.395, 10.0)
    box("metal3", 0.4, 80.1, 2.5, 80.5, 10.0)

    # diode on Metal1, which passes
    gate_with_wires(20.0, 60.0, 40.0)
    diode(20.0, 1.0)
    box("metal1", 0.6, 1.1, 2.1, 1.3, 20.0)

    os.makedirs(os.path.dirname(os.path.abspath(args.gds)), exist_ok=True)
    layout.write(args.gds)
    print(f"antenna_bad: wrote {args.gds}, top cell {args.top}")


if __name__ == "__main__":
    main()
