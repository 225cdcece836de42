import fnmatch

import odb


def flops(block, masters):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() in masters]


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"scan: port {name} not found")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def q_net(block, inst):
    iterm = inst.findITerm("Q")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, inst.getName() + "_scan_q")
        iterm.connect(net)
    return net


def replace(block, twins, enable_port):
    """Swap every plain flop for its scan twin. SCE goes to the enable port and SCD, until the
    chains are stitched, to the flop's own Q."""
    library = {master.getName(): master for lib in block.getDb().getLibs() for master in lib.getMasters()}
    enable = port_net(block, enable_port)
    count = 0
    for inst in flops(block, twins):
        name = inst.getName()
        twin = library[twins[inst.getMaster().getName()]]
        connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
        placement = (inst.getOrient(), inst.getLocation(), inst.getPlacementStatus()) if inst.isPlaced() else None
        inst.rename(name + "_plain")
        scan = odb.dbInst_create(block, twin, name)
        if placement:
            scan.setOrient(placement[0])
            scan.setLocation(*placement[1])
            scan.setPlacementStatus(placement[2])
        for pin, net in connections.items():
            if net is not None:
                scan.findITerm(pin).connect(net)
        odb.dbInst_destroy(inst)
        scan.findITerm("SCE").connect(enable)
        scan.findITerm("SCD").connect(q_net(block, scan))
        count += 1
    return count


def order(cells, band):
    """Serpentine order over horizontal bands of the given height."""
    def key(inst):
        x, y = inst.getLocation()
        row = y // band
        return (row, x if row % 2 == 0 else -x, inst.getName())
    return sorted(cells, key=key)


def unfit_last(inst, not_last):
    net = inst.findITerm("Q").getNet()
    if net is not None and net.getBTerms():
        return True
    return any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in not_last)


def stitch(block, scan_masters, count, scan_in, scan_out, not_last, band):
    """Cut the serpentine order of all scan flops into balanced chains, scan_in[i] to scan_out[i]."""
    cells = order(flops(block, scan_masters), band)
    if len(cells) < count:
        raise SystemExit(f"scan: {len(cells)} scan flops for {count} chains")
    size, extra = divmod(len(cells), count)
    chains = []
    start = 0
    for index in range(count):
        length = size + (1 if index < extra else 0)
        chains.append(cells[start:start + length])
        start += length

    for index, chain in enumerate(chains):
        # the last flop drives the chain output, so it is neither a synchronizer's first stage nor a port register
        position = len(chain) - 1
        while unfit_last(chain[position], not_last):
            position -= 1
        chain.append(chain.pop(position))

        previous = port_net(block, f"{scan_in}[{index}]")
        for inst in chain:
            inst.findITerm("SCD").disconnect()
            inst.findITerm("SCD").connect(previous)
            previous = q_net(block, inst)

        out = block.findBTerm(f"{scan_out}[{index}]")
        old = out.getNet()
        if old is not None:
            drivers = [iterm for iterm in old.getITerms() if iterm.isOutputSignal()]
            out.disconnect()
            # the rtl ties the outputs low, so the tie cell goes once it drives nothing
            for iterm in drivers:
                if iterm.getNet() is not None and len(iterm.getNet().getITerms()) == 1 \
                        and len(iterm.getNet().getBTerms()) == 0:
                    net = iterm.getNet()
                    inst = iterm.getInst()
                    odb.dbInst_destroy(inst)
                    odb.dbNet_destroy(net)
        out.connect(previous)
    return [(len(chain), chain[0].getName(), chain[-1].getName()) for chain in chains]
