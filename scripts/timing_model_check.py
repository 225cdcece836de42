#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import flat_inputs
import kit
from kit import CheckError

NAME = "timing_model"
HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "timing_model_check.tcl")
PORTS = "s_axis_* m_axis_* tms tdi tdo tdo_en trst_n"
# 50 ps is the hold uncertainty of the constraints, the smallest margin that they keep, so a model further
# off than that could pass a check that the layout fails.
TOLERANCE = 0.050
CHECKS = {("input", "max"): "setup", ("input", "min"): "hold",
          ("output", "max"): "max delay", ("output", "min"): "min delay"}


def arguments():
    parser = argparse.ArgumentParser(description="Timing models of tvd_top against flat timing over both levels.")
    flat_inputs.add_arguments(parser)
    parser.add_argument("--models", default="build/handoff",
                        help="folder with one timing model tvd_top_CORNER.lib per corner")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typ"])
    parser.add_argument("--shift", nargs=3, metavar=("PIN", "TIMING_TYPE", "NS"),
                        help="check copies of the models in which this pin's arcs of this type are NS later")
    parser.add_argument("--work", default="build/own_checks/timing_model")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at once")
    return parser.parse_args()


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# constraints

def check_sdc(source, target):
    """The block's constraints in func mode, in the form that a model can reproduce."""
    with open(kit.existing(source, "SDC")) as handle:
        text = handle.read()
    # A model's arcs count from its clock pin, so the port delays count from the clock edge at the port and
    # not from a register's clock pin, whose latency and pessimism credit no model carries.
    text, found = re.subn(r"\[at_mean_arrival (\w+)\]", r"[list -clock \1]", text)
    if not found:
        raise CheckError(f"{source}: no port delay against a clock arrival")
    kept = []
    for line in text.splitlines():
        # the model is written without drive cells, as the tile's views are
        if re.match(r"\s*set_driving_cell\b", line):
            continue
        # a reset port's bound without clock latency becomes a recovery check, the form of the model's arc
        if re.match(r"\s*set_max_delay\b.*-ignore_clock_latency.*-from \[get_ports \w+\]", line):
            continue
        kept.append(line)
    with open(target, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    return target


def model_sdc(written, target):
    """The flat session's constraints as sta wrote them, less those on the block's inner pins. The derates
    stay, since the chip's analysis derates the model's delays too."""
    with open(kit.existing(written, "written SDC")) as handle:
        text = handle.read().replace("\\\n", " ")
    kept = [line for line in text.splitlines()
            if not re.match(r"\s*current_design\b", line) and not re.search(r"\[get_(pins|cells|nets)\b", line)]
    with open(target, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    return target


# the model

def wrapper(path):
    """A module with the model's own port names around one instance of it."""
    library = kit.parse_liberty(path)
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, one expected")
    cell = cells[0]
    ranges = {kind.args[0]: (kind.attr("bit_from"), kind.attr("bit_to")) for kind in library.find("type")}
    ports = []
    for group in cell.groups:
        if group.kind == "pin":
            ports.append((group.attr("direction"), "", group.args[0]))
        elif group.kind == "bus":
            if group.attr("bus_type") not in ranges:
                raise CheckError(f"{path}: bus {group.args[0]} has no type")
            high, low = ranges[group.attr("bus_type")]
            ports.append((group.attr("direction"), f"[{high}:{low}] ", group.args[0]))
    if not ports:
        raise CheckError(f"{path}: no pins")
    name = cell.args[0]
    lines = [f"module {name}_model ("]
    lines.append(",\n".join(f"    {direction} {width}{port}" for direction, width, port in ports))
    lines.append(");")
    lines.append(f"{name} u_model (")
    lines.append(",\n".join(f"    .{port}({port})" for _, _, port in ports))
    lines.append(");")
    lines.append("endmodule")
    return f"{name}_model", "\n".join(lines) + "\n"


def shifted(source, target, pin, timing_type, delta):
    """A copy of the model in which the delays or constraints of one pin's arcs of one type are moved."""
    with open(kit.existing(source, "timing model")) as handle:
        text = handle.read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise CheckError(f"{source}: no pin {pin}")
    end = text.index("{", start)
    depth = 0
    while True:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
        if depth == 0:
            break
    moved = 0

    def move_values(match):
        nonlocal moved
        moved += 1
        return re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + delta:.5f}",
                      match.group(0))

    def move_arc(arc):
        if not re.search(rf"timing_type : {re.escape(timing_type)};", arc):
            return arc
        return re.sub(r"(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{[^}]*\}",
                      lambda table: re.sub(r"values\([^)]*\)", move_values, table.group(0)), arc)

    arcs = re.split(r"(?=timing\(\))", text[start:end])
    block = "".join(move_arc(arc) for arc in arcs)
    if not moved:
        raise CheckError(f"{source}: pin {pin} has no {timing_type} arc")
    with open(target, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    return target


# sessions

def read_session(lines, log):
    """Port directions and each port's worst path by side, or None where no path is constrained."""
    ports = {}
    paths = {}
    for line in lines:
        fields = line.split()
        if len(fields) < 2 or fields[0] != "CHECK":
            continue
        if fields[1] == "port" and len(fields) == 4:
            ports[fields[2]] = fields[3]
        elif fields[1] == "path" and len(fields) == 8:
            paths[(fields[2], fields[3])] = {"slack": float(fields[4]), "figure": float(fields[5]),
                                             "edge": f"{fields[6]}_{fields[7]}"}
        elif fields[1] == "none" and len(fields) == 4:
            paths[(fields[2], fields[3])] = None
        elif fields[1] == "unread":
            raise CheckError(f"no clock edge read for {' '.join(fields[2:4])}, see {log}")
        elif fields[1] not in ("sdc", "end"):
            raise CheckError(f"unparsed line '{line.strip()}' in {log}")
    if "CHECK end" not in (line.strip() for line in lines):
        raise CheckError(f"the session stopped before its last port, see {log}")
    if not ports:
        raise CheckError(f"no port matched {PORTS}, see {log}")
    for port in ports:
        for side in ("max", "min"):
            if (port, side) not in paths:
                raise CheckError(f"no {side} line for {port}, see {log}")
    return ports, paths


def corner_run(args, inputs, sdc, corner, model, work):
    started = time.time()
    folder = os.path.join(work, corner)
    os.makedirs(folder, exist_ok=True)

    flat_log = os.path.join(folder, "flat.log")
    lines = flat_inputs.session(os.path.basename(SCRIPT), inputs, corner, "func", sdc, True, flat_log, args.timeout)
    faults = flat_inputs.reading_faults(lines, True)
    if faults:
        raise CheckError(f"{faults[0].strip()} ({len(faults)} such lines), see {flat_log}")
    whole, partial = flat_inputs.annotation(lines)
    if whole + partial:
        raise CheckError(f"{whole + partial} loaded nets without parasitics, see {flat_log}")
    written = [line.split()[2] for line in lines if line.startswith("CHECK sdc ")]
    if not written:
        raise CheckError(f"the flat session wrote no constraints, see {flat_log}")
    flat = read_session(lines, flat_log)

    top, text = wrapper(model)
    netlist = os.path.join(folder, "model_wrapper.v")
    with open(netlist, "w") as handle:
        handle.write(text)
    env = dict(os.environ)
    env.update({"FLAT_CELL_LIB": kit.cell_lib(corner), "MODEL_LIB": os.path.abspath(model), "MODEL_NETLIST": netlist,
                "MODEL_TOP": top, "MODEL_SDC": model_sdc(written[0], os.path.join(folder, "model.sdc"))})
    model_log = os.path.join(folder, "model.log")
    flat_inputs.run(["sta", "-no_splash", "-exit", SCRIPT], model_log, args.timeout, env)
    with open(model_log) as handle:
        model_lines = handle.read().splitlines()
    faults = [line for line in model_lines if re.match(r"(Error|\[ERROR|Warning)", line)]
    if faults:
        raise CheckError(f"{faults[0].strip()} ({len(faults)} such lines), see {model_log}")
    return {"flat": flat, "model": read_session(model_lines, model_log), "seconds": time.time() - started}


def compare(corner, result, rows, faults):
    flat_ports, flat_paths = result["flat"]
    model_ports, model_paths = result["model"]
    for port in sorted(set(flat_ports) | set(model_ports), key=natural_key):
        if port not in model_ports:
            faults.append(f"{corner} {port} missing from the model")
            continue
        if port not in flat_ports:
            faults.append(f"{corner} {port} missing from the flat netlists")
            continue
        if flat_ports[port] != model_ports[port]:
            faults.append(f"{corner} {port} is an {model_ports[port]} of the model, an {flat_ports[port]} of the netlist")
            continue
        for side in ("max", "min"):
            row = {"corner": corner, "port": port, "check": CHECKS[(flat_ports[port], side)],
                   "model": model_paths[(port, side)], "flat": flat_paths[(port, side)], "difference": None}
            if row["model"] is None and row["flat"] is None:
                row["verdict"] = "none"
            elif row["model"] is None or row["flat"] is None:
                where = "the model" if row["model"] is None else "flat timing"
                faults.append(f"{corner} {port} {row['check']}: no constrained path in {where}")
                row["verdict"] = "FAIL"
            else:
                # positive where the model promises more slack than the layout has
                row["difference"] = row["model"]["slack"] - row["flat"]["slack"]
                row["verdict"] = "pass" if abs(row["difference"]) <= TOLERANCE else "FAIL"
            rows.append(row)


def write_table(rows, path):
    with open(path, "w") as handle:
        handle.write("corner\tport\tcheck\tedge\tmodel_ns\tflat_ns\tmodel_slack_ns\tflat_slack_ns\tdifference_ns\t"
                     "verdict\n")
        for row in rows:
            model, flat = row["model"], row["flat"]
            values = [(flat or model or {}).get("edge", "-"),
                      f"{model['figure']:.4f}" if model else "-", f"{flat['figure']:.4f}" if flat else "-",
                      f"{model['slack']:.4f}" if model else "-", f"{flat['slack']:.4f}" if flat else "-",
                      f"{row['difference']:+.4f}" if row["difference"] is not None else "-"]
            handle.write("\t".join([row["corner"], row["port"], row["check"]] + values + [row["verdict"]]) + "\n")


def print_summary(rows):
    """One line a port or bus and check, with the bit farthest from the flat figure."""
    print(f"{'corner':<6} {'port':<14} {'check':<9} {'bits':>4} {'model ns':>9} {'flat ns':>9} {'diff ns':>8}  verdict")
    groups = {}
    for row in rows:
        groups.setdefault((row["corner"], re.sub(r"\[\d+\]$", "", row["port"]), row["check"]), []).append(row)
    for (corner, name, check), members in groups.items():
        verdict = "FAIL" if any(row["verdict"] == "FAIL" for row in members) else \
            "pass" if any(row["verdict"] == "pass" for row in members) else "none"
        measured = [row for row in members if row["difference"] is not None]
        if measured:
            worst = max(measured, key=lambda row: abs(row["difference"]))
            figures = f"{worst['model']['figure']:>9.3f} {worst['flat']['figure']:>9.3f} {worst['difference']:>+8.3f}"
        else:
            figures = f"{'-':>9} {'-':>9} {'-':>8}"
        print(f"{corner:<6} {name:<14} {check:<9} {len(members):>4} {figures}  {verdict}")


def main():
    args = arguments()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    sdc = check_sdc(args.sdc, os.path.join(work, "check.sdc"))
    os.environ.pop("MODEL_LIB", None)
    os.environ["MODEL_PORTS"] = PORTS
    os.environ["MODEL_SDC_DIR"] = work

    models = {}
    for corner in args.corners:
        if corner not in kit.CORNER_NAMES:
            raise CheckError(f"no corner {corner}")
        models[corner] = kit.existing(os.path.join(args.models, f"tvd_top_{corner}.lib"), "timing model")
        if args.shift:
            pin, timing_type, delta = args.shift
            models[corner] = shifted(models[corner], os.path.join(work, f"tvd_top_{corner}_shifted.lib"), pin,
                                     timing_type, float(delta))
    inputs, source, final = flat_inputs.resolve(args, args.corners, work)
    if not final:
        raise CheckError("the models come from the final layout, so flat timing must read the final layouts too")

    results = {}
    faults = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(args.jobs, 1)) as pool:
        futures = {pool.submit(corner_run, args, inputs, sdc, corner, models[corner], work): corner
                   for corner in args.corners}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except CheckError as error:
                faults.append(f"{futures[future]}: {error}")

    rows = []
    for corner in args.corners:
        if corner in results:
            compare(corner, results[corner], rows, faults)
    table = os.path.join(work, "timing_model.tsv")
    write_table(rows, table)
    print_summary(rows)
    times = ", ".join(f"{corner} {results[corner]['seconds']:.0f} s" for corner in args.corners if corner in results)
    print(f"tolerance {TOLERANCE * 1000:.0f} ps on the slack difference, model less flat; models from {args.models}"
          f"{' with ' + ' '.join(args.shift) + ' ns shifted' if args.shift else ''}")
    print(f"inputs: {source}; sessions {times}; every bit in {table}")

    over = [row for row in rows if row["verdict"] == "FAIL" and row["difference"] is not None]
    if over:
        worst = max(over, key=lambda row: abs(row["difference"]))
        faults.append(f"{len(over)} port checks over {TOLERANCE * 1000:.0f} ps, worst {worst['corner']} {worst['port']} "
                      f"{worst['check']} {worst['difference']:+.3f} ns")
    if faults:
        raise CheckError("; ".join(faults[:3]) + (f" and {len(faults) - 3} more faults" if len(faults) > 3 else ""))


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    print(f"PASS {NAME}")
