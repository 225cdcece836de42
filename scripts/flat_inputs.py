import os
import re
import subprocess

import kit
from kit import CheckError

TILES = ["u_tile_nw", "u_tile_ne", "u_tile_sw", "u_tile_se"]
LEVELS = ["tvd_tile", "tvd_top"]
HERE = os.path.dirname(os.path.abspath(__file__))

ESTIMATE = """read_liberty {lib}
read_db {database}
source {rc}

# sta reads an inner node NET:N as a pin of an instance named NET where there is one, so nets that bear
# their driver's name (the tree's buffers, for one) take another name in this copy
set block [ord::get_db_block]
foreach net [$block getNets] {{
    if {{[llength [$net getBTerms]] == 0 && [$block findInst [$net getName]] ne "NULL"}} {{
        $net rename "[$net getName]_net"
    }}
}}

write_verilog {netlist}
estimate_parasitics -placement -spef_file {spef}
"""


def add_arguments(parser):
    parser.add_argument("--tile-signoff", default="build/tvd_tile/signoff",
                        help="sign-off output of tvd_tile, with layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--top-signoff", default="build/tvd_top/signoff",
                        help="the same for tvd_top")
    parser.add_argument("--placed", nargs=2, metavar=("TILE_ODB", "TOP_ODB"),
                        help="use placed databases with estimated parasitics instead of the final layouts")
    parser.add_argument("--tree", action="store_true",
                        help="with --placed: the databases hold a clock tree, so the clocks are propagated")
    parser.add_argument("--sdc", default="constraints/tvd_top.sdc")
    parser.add_argument("--timeout", type=int, default=3600)


def resolve(args, corners, work):
    if args.placed:
        inputs, note = placed(args.placed, corners, work, args.timeout)
        return inputs, note, False
    folders = {"tvd_tile": args.tile_signoff, "tvd_top": args.top_signoff}
    inputs = {}
    renamed = []
    for level in LEVELS:
        folder = folders[level]
        if not os.path.isdir(folder):
            raise CheckError(f"no sign-off output of {level} at {folder}")
        netlist = kit.existing(os.path.join(folder, "layout", "final.v"), "final netlist")
        spef = {corner: kit.existing(os.path.join(folder, "parasitics", f"{kit.CORNER_NAMES[corner]}.spef"), "SPEF")
                for corner in corners}

        # nets named after an instance are renamed in copies of the netlist and the parasitics alike
        modules = kit.parse_netlist([netlist])
        clashes = kit.net_clashes(modules).get(level, set())
        if clashes:
            copies = os.path.join(work, "renamed", level)
            netlist = kit.renamed_netlists([netlist], modules, copies)[0]
            for corner in corners:
                copy = os.path.join(copies, os.path.basename(spef[corner]))
                kit.renamed_spef(spef[corner], clashes, copy)
                spef[corner] = copy
            renamed.append(f"{len(clashes)} nets of {level}")
        inputs[level] = {"netlist": netlist, "spef": spef}
    note = f"final netlists and extracted parasitics from {folders['tvd_tile']} and {folders['tvd_top']}"
    if renamed:
        note += f" ({' and '.join(renamed)} renamed, since an instance has the name)"
    return inputs, note, True


def placed(databases, corners, work, timeout):
    rc = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "setRC.tcl")
    kit.existing(rc, "wire RC settings")
    folder = os.path.join(work, "placed")
    os.makedirs(folder, exist_ok=True)
    inputs = {}
    for level, database in zip(LEVELS, databases):
        kit.existing(database, "database")
        netlist = os.path.join(folder, f"{level}.v")
        spef = os.path.join(folder, f"{level}.spef")
        for stale in (netlist, spef):
            if os.path.exists(stale):
                os.remove(stale)
        script = os.path.join(folder, f"{level}_estimate.tcl")
        with open(script, "w") as handle:
            handle.write(ESTIMATE.format(lib=kit.cell_lib("slow"), database=os.path.abspath(database), rc=rc,
                                         netlist=netlist, spef=spef))
        log = os.path.join(folder, f"{level}_estimate.log")
        run(["openroad", "-no_init", "-no_splash", "-exit", script], log, timeout)
        kit.existing(netlist, "netlist")
        kit.existing(spef, "SPEF")
        inputs[level] = {"netlist": netlist, "spef": {corner: spef for corner in corners}}
    note = (f"placed databases {databases[0]} and {databases[1]} with parasitics estimated from placement: "
            "not a final layout")
    return inputs, note


def run(command, log, timeout, env=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log) as handle:
            errors = [line.strip() for line in handle if re.match(r"(Error|\[ERROR)", line)]
        reason = f": {errors[0]}" if errors else ""
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), see {log}{reason}")


def session(script, inputs, corner, mode, sdc, tree, log, timeout):
    env = dict(os.environ)
    env.update({"FLAT_CELL_LIB": kit.cell_lib(corner), "FLAT_SRAM_LIB": kit.sram_lib(corner),
                "FLAT_TILE_NETLIST": inputs["tvd_tile"]["netlist"], "FLAT_TOP_NETLIST": inputs["tvd_top"]["netlist"],
                "FLAT_TILE_SPEF": inputs["tvd_tile"]["spef"][corner], "FLAT_TOP_SPEF": inputs["tvd_top"]["spef"][corner],
                "FLAT_TILES": " ".join(TILES), "FLAT_MODE": mode, "FLAT_SDC": os.path.abspath(kit.existing(sdc, "SDC")),
                "FLAT_TREE": "1" if tree else "0"})
    run(["sta", "-no_splash", "-exit", os.path.join(HERE, script)], log, timeout, env)
    with open(log) as handle:
        lines = handle.read().splitlines()
    return lines


def reading_faults(lines, final):
    """Errors, and SPEF names that match nothing in the netlists. sta takes an inner node NET:N for a pin of an
    instance when an instance has the net's name (warning 1652), and OpenROAD's estimate names many nets after
    their driver, so that warning fails only a final layout."""
    faults = [line for line in lines if re.match(r"(Error|\[ERROR)", line)]
    faults += [line for line in lines if re.match(r"Warning (1648|1649|1650|1651|1653|1654)\b", line)]
    if final:
        faults += [line for line in lines if re.match(r"Warning 1652\b", line)]
    return faults


def annotation(lines):
    for line in lines:
        match = re.match(r"FLAT annotation (\d+) (\d+)$", line)
        if match:
            return int(match.group(1)), int(match.group(2))
    raise CheckError("the session printed no parasitic annotation count")
