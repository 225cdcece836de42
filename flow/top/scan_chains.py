import fnmatch
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lib"))

import odb

import level
import scan

source, target = sys.argv[1], sys.argv[2]
tech, design = level.open_design()
config = level.Config(design, "flow/top/config.tcl")
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
masters = {master.getName(): master for lib in block.getDb().getLibs() for master in lib.getMasters()}
scan_masters = set(config.pairs("SCAN_TWIN").values())
not_last = config.list("SCAN_NOT_LAST")
scan_in = config.text("SCAN_IN")
scan_out = config.text("SCAN_OUT")


def clock_of(inst):
    """The clock port behind a flop's clock pin, and whether an odd number of inverters lies between."""
    net = inst.findITerm("CLK").getNet()
    inverted = False
    while net is not None:
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName(), inverted
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        cell = drivers[0].getInst()
        kind = cell.getMaster().getName()
        if kind.startswith("sg13g2_inv_"):
            inverted = not inverted
            net = cell.findITerm("A").getNet()
        elif kind.startswith("sg13g2_buf_"):
            net = cell.findITerm("A").getNet()
        elif kind in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
            net = cell.findITerm("CLK").getNet()
        else:
            break
    sys.exit(f"scan: no clock port found behind {inst.getName()}")


def serpentine(cells, bands):
    """West to east on even bands and back on odd ones, so that an even band count ends in the west."""
    low = min(cell.getLocation()[1] for cell in cells)
    high = max(cell.getLocation()[1] for cell in cells) + 1
    height = (high - low) / bands

    def key(cell):
        x, y = cell.getLocation()
        band = min(bands - 1, int((y - low) / height))
        return (band, x if band % 2 == 0 else -x, cell.getName())
    return sorted(cells, key=key)


def unfit_last(inst):
    return any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in not_last)


def port_buffer(name, location):
    cell = odb.dbInst_create(block, masters[config.text("PLACE_PORT_BUFFER")], f"{name}_port_buffer")
    cell.setLocation(*location)
    cell.setPlacementStatus("PLACED")
    return cell


def stitch(index, chain):
    # the last flop drives the chain output, so it is never a synchronizer's first stage
    position = len(chain) - 1
    while unfit_last(chain[position]):
        position -= 1
    chain.append(chain.pop(position))

    # chain input through a port buffer
    bterm = block.findBTerm(f"{scan_in}[{index}]")
    pin = bterm.getBBox()
    port = scan.port_net(block, bterm.getName())
    if port.getITerms():
        sys.exit(f"scan: {bterm.getName()} already drives {len(port.getITerms())} pins")
    buffer = port_buffer(f"{scan_in}_{index}", (pin.xMax(), pin.yMin()))
    buffer.findITerm("A").connect(port)
    previous = odb.dbNet_create(block, f"{scan_in}_{index}_buffered")
    buffer.findITerm("X").connect(previous)
    for inst in chain:
        inst.findITerm("SCD").disconnect()
        inst.findITerm("SCD").connect(previous)
        previous = scan.q_net(block, inst)

    # chain output through a port buffer, in place of the tie cell of the rtl
    bterm = block.findBTerm(f"{scan_out}[{index}]")
    pin = bterm.getBBox()
    old = bterm.getNet()
    if old is not None:
        ties = [iterm.getInst() for iterm in old.getITerms()
                if iterm.isOutputSignal() and iterm.getInst().getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi")]
        others = [iterm for iterm in old.getITerms() if iterm.getInst() not in ties]
        if others:
            sys.exit(f"scan: {bterm.getName()} is driven by logic, not by a tie cell")
        bterm.disconnect()
        for tie in ties:
            odb.dbInst_destroy(tie)
        odb.dbNet_destroy(old)
    net = odb.dbNet_create(block, f"{scan_out}[{index}]")
    bterm.connect(net)
    buffer = port_buffer(f"{scan_out}_{index}", (pin.xMax(), pin.yMin()))
    buffer.findITerm("A").connect(previous)
    buffer.findITerm("X").connect(net)


# scan flops by clock and edge
domains = {}
for inst in scan.flops(block, scan_masters):
    domains.setdefault(clock_of(inst), []).append(inst)
chains_of = {port: [int(index) for index in config.list(variable)]
             for port, variable in (("clk", "SCAN_CLK_CHAINS"), ("tck", "SCAN_TCK_CHAINS"))}
unknown = sorted({port for port, inverted in domains} - set(chains_of))
if unknown:
    sys.exit(f"scan: flops on clocks without chains: {' '.join(unknown)}")

band = config.number("SCAN_BAND_ROWS") * config.number("ROW_HEIGHT") * dbu
lines = []
for port, indices in chains_of.items():
    rising = domains.get((port, False), [])
    falling = domains.get((port, True), [])

    # equal strips from south to north, one a chain, each a serpentine that starts and ends at the west pins
    rising.sort(key=lambda inst: (inst.getLocation()[1], inst.getLocation()[0]))
    size, extra = divmod(len(rising), len(indices))
    start = 0
    chains = []
    for number, index in enumerate(indices):
        strip = rising[start:start + size + (1 if number < extra else 0)]
        start += len(strip)
        height = max(cell.getLocation()[1] for cell in strip) - min(cell.getLocation()[1] for cell in strip)
        bands = max(2, 2 * round(height / band / 2))
        chains.append(serpentine(strip, bands))

    # Falling-edge flops go last in the final chain of their clock. Shifted after the rising-edge
    # flops, each takes its bit half a period later, so no bit is lost and no lockup latch is needed.
    if falling:
        chains[-1].extend(serpentine(falling, 2))

    for index, chain in zip(indices, chains):
        stitch(index, chain)
        edges = f", the last {len(falling)} on the falling edge" if falling and chain is chains[-1] else ""
        lines.append(f"chain {index} on {port}: {len(chain)} flops, {chain[0].getName()} to {chain[-1].getName()}{edges}")

reports = config.text("REPORTS")
os.makedirs(reports, exist_ok=True)
with open(f"{reports}/scan_chains.txt", "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
design.writeDb(target)
