import argparse
import re
import sys

CELL = re.compile(r"^ (sg13g2_sdfrbp_\w+) (\\?\S+) +\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)", re.S)
TIE_NET = re.compile(r"spare_\d+_low(_\d+)?")


def arguments():
    parser = argparse.ArgumentParser(description="Copy of a top netlist in which one free spare flop takes its data "
                                                 "and clock from a design flop but stays off every chain, for the "
                                                 "scan shift check.")
    parser.add_argument("source", help="netlist to read")
    parser.add_argument("target", help="netlist to write")
    return parser.parse_args()


def main():
    args = arguments()
    with open(args.source) as handle:
        text = handle.read()
    flops = [(match, dict((pin, net.strip()) for pin, net in PIN.findall(match.group(3))))
             for match in CELL.finditer(text)]
    spare = next(((match, pins) for match, pins in flops
                  if match.group(2).startswith("spare_") and all(TIE_NET.fullmatch(net) for net in pins.values())), None)
    design = next((pins for match, pins in flops if not match.group(2).startswith("spare_") and "D" in pins), None)
    if spare is None or design is None:
        sys.exit("spare_off_chain: no free spare flop or no design flop in the netlist")

    # the spare's data and clock pins moved onto the design flop's nets, its scan input left tied
    match, pins = spare
    body = match.group(3)
    for pin in ("D", "CLK"):
        # an escaped name ends at a blank, so the blank before the closing parenthesis stays
        net = design[pin] + (" " if design[pin].startswith("\\") else "")
        body = re.sub(rf"\.{pin}\((\\\S+ |[^)])*\)", lambda found: f".{pin}({net})", body)
    with open(args.target, "w") as handle:
        handle.write(text[:match.start(3)] + body + text[match.end(3):])
    print(f"spare_off_chain: {match.group(2)} takes D from {design['D']} and CLK from {design['CLK']}")


if __name__ == "__main__":
    main()
