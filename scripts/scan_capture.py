#!/usr/bin/env python3
import argparse
import fnmatch
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kit
from hierarchy import Design, path_of
from kit import CheckError
from scan_shift import simulate, trace_chain

NAME = "scan_capture"
PERIOD = 40
# the clocks rest high, so a capture pulse falls and then rises and the first falling edge of the unload moves a
# captured bit into the negative-edge flops at a chain end before the positive-edge flop ahead of them shifts
SAMPLE_AT = 2
INPUT_AT = 5
EARLY_AT = 6
ENABLE_AT = 8
FALL_AT = 10
RISE_AT = 30


def arguments():
    parser = argparse.ArgumentParser(
        description="Scan capture simulation of a final netlist: each capture pulses one clock and holds the others, "
                    "and every flop of a held clock must keep its bit while every synchronizer first stage fed from "
                    "a held clock captures its source flop's bit.")
    parser.add_argument("netlists", nargs="*", default=["build/tvd_top/signoff/layout/final.v",
                                                        "build/tvd_tile/signoff/layout/final.v"],
                        help="structural netlists, the top and every hardened block it instantiates")
    parser.add_argument("--top", help="top module (default: the one that no other instantiates)")
    parser.add_argument("--clocks", default="clk,tck", help="clock ports, each pulsed alone in one capture")
    parser.add_argument("--high", default="rst_n,trst_n,scan_mode", help="ports held at 1")
    parser.add_argument("--stages", default="*.stage1_q*", help="instance pattern of the synchronizer first stages")
    parser.add_argument("--extra-stages", nargs="+", default=[], metavar="INSTANCE",
                        help="further synchronizer first stages by instance path, such as spare flops that an ECO used")
    parser.add_argument("--break-capture", action="store_true",
                        help="pulse the held clocks too, ahead of the capture edges and while scan_en is still high, "
                             "with every traced source loaded opposite to its chain predecessor, so that the check "
                             "must fail")
    parser.add_argument("--work", default="build/own_checks/scan_capture")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


def settle(time, kind, active):
    """The time at which an element passes on a value that reaches its input at the given time."""
    opening = RISE_AT if active else FALL_AT
    if kind == "edge":
        return time + (opening - time - 1) % PERIOD + 1
    if (time - opening) % PERIOD < PERIOD // 2:
        return time
    return time + (opening - time) % PERIOD


def arrivals(elements):
    """For a bit applied to scan_in in cycle 0, the time it reaches each element's output."""
    times = []
    time = INPUT_AT
    for _, kind, active, _ in elements:
        time = settle(time, kind, active)
        times.append(time)
    return times


def exits(elements):
    """For a value held by each element at a cycle start, the time it reaches scan_out, built from the chain's end
    as a table over the times within one cycle."""
    table = list(range(PERIOD))
    times = [0] * len(elements)
    for position in range(len(elements) - 1, -1, -1):
        times[position] = table[0]
        _, kind, active, _ = elements[position]
        following = table
        table = []
        for phase in range(PERIOD):
            time = settle(phase, kind, active)
            table.append(following[time % PERIOD] + time - time % PERIOD)
    return times


def state_parities(design, out_bit):
    """The inversion from each chain element's state to scan_out, in chain order."""
    found = []
    parity = [0]

    def step(stack, instance, cell, pin):
        source = cell.output_source(pin)
        parity[0] ^= source[2]
        if source[0] == "logic":
            return source[1]
        found.append(parity[0])
        if cell.is_flop:
            return cell.scan_data()
        data, inverted = kit.selects(kit.parse_function(cell.sequential[2].attr("data_in")), {})
        parity[0] ^= inverted
        return data

    design.walk(out_bit, step)
    return found[::-1]


def leaves(design, stack=None):
    stack = stack or [(design.top, None)]
    for instance in stack[-1][0].instances:
        child = design.modules.get(instance.cell)
        if child is not None:
            yield from leaves(design, stack + [(child, instance)])
        else:
            yield stack, instance


def source_of(design, stack, instance, cell):
    """The flop, or the tie cell, that drives a flop's functional data input through buffers and inverters."""
    name = path_of(stack, instance.name)
    known = {cell.scan_enable: 0} if cell.scan_enable else {}
    data = kit.selects(cell.next_state(), known)
    if data is None or data[1]:
        raise CheckError(f"{name} ({cell.name}) has no plain data input")
    bits = instance.pins.get(data[0], [])
    if len(bits) != 1:
        raise CheckError(f"{name}/{data[0]} is not connected")
    found = []
    parity = [0]

    def step(stack, driver, driver_cell, pin):
        source = driver_cell.output_source(pin)
        if source is not None and source[0] == "logic":
            parity[0] ^= source[2]
            return source[1]
        if source is not None and source[0] == "state" and driver_cell.is_flop:
            found.append(("flop", path_of(stack, driver.name), parity[0] ^ source[2]))
            return None
        function = driver_cell.functions.get(pin)
        if function is not None and function[0] == "const":
            found.append(("tie", path_of(stack, driver.name), function[1] ^ parity[0]))
            return None
        raise CheckError(f"the data input of {name} comes through {driver_cell.name} {path_of(stack, driver.name)}, "
                         f"which is neither a buffer nor a flop")

    port = design.walk(bits[0], step, stack)
    if port is not None:
        raise CheckError(f"the data input of {name} comes from the input port {design.top.bits(port[0])[port[1]]}")
    return found[0]


def testbench(top, cycles, chains, clocks, high):
    width = chains + 1 + 2 * len(clocks)
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        size = len(top.bits(port))
        if port in ("scan_in", "scan_out", "scan_en"):
            value = port
        elif direction != "input":
            value = ""
        elif port in clocks:
            value = f"clocks[{clocks.index(port)}]"
        elif port in high:
            value = f"{size}'b" + "1" * size
        else:
            value = f"{size}'b0"
        connections.append(f"    .{port}({value})")
    ports = ",\n".join(connections)
    pulse = f"word[{chains + len(clocks)}:{chains + 1}]"
    early = f"word[{width - 1}:{chains + len(clocks) + 1}]"
    return f"""`timescale 1ns/1ps
module scan_capture_tb;
  logic [{len(clocks) - 1}:0] clocks = '1;
  logic scan_en = 1'b1;
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  logic [{width - 1}:0] control [0:{cycles - 1}];
  logic [{width - 1}:0] word;
  integer response;

  {top.name} dut (
{ports}
  );

  initial begin
    $readmemh("control.hex", control);
    response = $fopen("response.hex", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      word = control[cycle];
      #{SAMPLE_AT} $fwrite(response, "%h\\n", scan_out);
      #{INPUT_AT - SAMPLE_AT} scan_in = word[{chains - 1}:0];
      #{EARLY_AT - INPUT_AT} clocks = ~{early};
      #1 clocks = '1;
      #{ENABLE_AT - EARLY_AT - 1} scan_en = word[{chains}];
      #{FALL_AT - ENABLE_AT} clocks = ~{pulse};
      #{RISE_AT - FALL_AT} clocks = '1;
      #{PERIOD - RISE_AT};
    end
    $fclose(response);
    $display("CAPTURE DONE");
    $finish;
  end
endmodule
"""


def main():
    args = arguments()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    clocks = args.clocks.split(",")
    netlists = [os.path.abspath(kit.existing(path, "netlist")) for path in args.netlists]
    modules = kit.parse_netlist(netlists)
    library = kit.Library([kit.cell_lib("typ"), kit.sram_lib("typ")])
    design = Design(modules, library, args.top)
    top = design.top
    for port in ["scan_in", "scan_out", "scan_en"] + clocks:
        if port not in top.ports:
            raise CheckError(f"{top.name} has no port {port}")
    chain_count = len(top.bits("scan_in"))
    if len(top.bits("scan_out")) != chain_count:
        raise CheckError(f"{top.name}: scan_in and scan_out differ in width")

    # chains from the netlist
    memo = {}
    chains = []
    where = {}
    for index in range(chain_count):
        out_bit = top.bits("scan_out")[chain_count - 1 - index]
        in_bit, elements, parity = trace_chain(design, out_bit, memo)
        if in_bit != top.bits("scan_in")[chain_count - 1 - index]:
            raise CheckError(f"{out_bit} traces back to {in_bit}")
        parities = state_parities(design, out_bit)
        if len(parities) != len(elements):
            raise CheckError(f"chain {index}: {len(parities)} inversions for {len(elements)} elements")
        for position, (name, kind, _, port) in enumerate(elements):
            if port not in clocks:
                raise CheckError(f"{name} is clocked from {port}, which is not among {args.clocks}")
            if name in where:
                raise CheckError(f"{name} stands on more than one chain position")
            where[name] = (index, position)
        chain = {"index": index, "elements": elements, "parity": parity, "parities": parities,
                 "arrivals": arrivals(elements), "exits": exits(elements)}
        loads = [time // PERIOD for time in chain["arrivals"]]
        unloads = [(time - SAMPLE_AT + PERIOD - 1) // PERIOD for time in chain["exits"]]
        if len(set(loads)) != len(elements) or len(set(unloads)) != len(elements):
            raise CheckError(f"chain {index}: two elements share a load or unload cycle")
        chain["unloads"] = unloads
        chains.append(chain)

    # synchronizer first stages and their sources
    failures = []
    crossings = []
    stages = 0
    extras = set(args.extra_stages)
    print(f"{'stage':<60} {'clock':<6} {'source'}")
    for stack, instance in leaves(design):
        cell = library.cells.get(instance.cell)
        name = path_of(stack, instance.name)
        if cell is None or not cell.is_flop or not (fnmatch.fnmatchcase(name, args.stages) or name in extras):
            continue
        extras.discard(name)
        stages += 1
        if name not in where:
            failures.append(f"{name} is on no chain")
            continue
        domain = chains[where[name][0]]["elements"][where[name][1]][3]
        try:
            kind, source, inverted = source_of(design, stack, instance, cell)
            if kind == "flop" and source not in where:
                raise CheckError(f"the source {source} of {name} is on no chain")
        except CheckError as error:
            failures.append(str(error))
            print(f"{name:<60} {domain:<6} untraced: {error}")
            continue
        if kind == "tie":
            print(f"{name:<60} {domain:<6} tied to {inverted}, no crossing")
            continue
        source_domain = chains[where[source][0]]["elements"][where[source][1]][3]
        print(f"{name:<60} {domain:<6} {source} ({source_domain}{', inverted' if inverted else ''})")
        if source_domain != domain:
            crossings.append({"stage": name, "domain": domain, "source": source, "inverted": inverted})
    if not stages:
        raise CheckError(f"no flop matches {args.stages}")
    if extras:
        raise CheckError(f"{len(extras)} extra first stages are no flop of {top.name}, first {sorted(extras)[0]}")
    for clock in clocks:
        if not any(crossing["domain"] == clock for crossing in crossings):
            failures.append(f"no synchronizer first stage on {clock} is traced to a flop of another clock")

    # control words: load, then per clock a capture and an unload that loads the next pattern
    length = max(max(chain["exits"]) // PERIOD for chain in chains if chain["elements"]) + 2
    cycles = length + len(clocks) * (length + 1)
    generator = random.Random(args.seed)
    bits = [[generator.randint(0, 1) for _ in range(chain_count)] for _ in range(length)]
    for capture in range(len(clocks)):
        bits.append([0] * chain_count)
        if capture + 1 < len(clocks):
            bits += [[generator.randint(0, 1) for _ in range(chain_count)] for _ in range(length)]
        else:
            bits += [[0] * chain_count for _ in range(length)]

    def loaded_cycle(chain, position, capture):
        start = capture * (length + 1)
        cycle = (PERIOD * (start + length) - 1 - chain["arrivals"][position]) // PERIOD
        if cycle < start:
            raise CheckError(f"chain {chain['index']} is too long for a load of {length} cycles")
        return cycle

    if args.break_capture:
        for capture, clock in enumerate(clocks):
            for crossing in crossings:
                if crossing["domain"] != clock:
                    continue
                index, position = where[crossing["source"]]
                if position == 0:
                    continue
                chain = chains[index]
                source_bit = bits[loaded_cycle(chain, position, capture)][index]
                bits[loaded_cycle(chain, position - 1, capture)][index] = 1 - source_bit

    with open(os.path.join(work, "control.hex"), "w") as handle:
        for cycle in range(cycles):
            capture, offset = divmod(cycle - length, length + 1)
            capturing = cycle >= length and offset == 0
            pulse = [0 if capturing and number != capture else 1 for number in range(len(clocks))]
            early = [1 - level for level in pulse] if capturing and args.break_capture else [0] * len(clocks)
            word = sum(bit << index for index, bit in enumerate(bits[cycle]))
            word |= (0 if capturing else 1) << chain_count
            word |= sum(level << (chain_count + 1 + number) for number, level in enumerate(pulse))
            word |= sum(level << (chain_count + 1 + len(clocks) + number) for number, level in enumerate(early))
            handle.write(f"{word:0{(chain_count + 1 + 2 * len(clocks) + 3) // 4}x}\n")

    # simulation
    bench = testbench(top, cycles, chain_count, clocks, args.high.split(","))
    # -O0, since -O1 took five times as long to build here
    words = simulate("scan_capture", bench, design, library, netlists, modules, work, cycles, args, "-O0")

    def loaded(name, capture):
        index, position = where[name]
        chain = chains[index]
        cycle = loaded_cycle(chain, position, capture)
        return bits[cycle][index] ^ chain["parity"] ^ chain["parities"][position]

    def captured(name, capture):
        index, position = where[name]
        chain = chains[index]
        start = (capture + 1) * (length + 1)
        cycle = start + chain["unloads"][position]
        if cycle >= start + length:
            raise CheckError(f"chain {index} is too long for an unload of {length} cycles")
        return (words[cycle] >> index) & 1 ^ chain["parities"][position]

    # compare
    print(f"{'capture':<8} {'pulsed':<7} {'pulsed flops':>12} {'changed':>8} {'held flops':>10} {'changed':>8} "
          f"{'stages':>7} {'mismatched':>10}")
    for capture, clock in enumerate(clocks):
        flops = [(name, port) for chain in chains for name, kind, _, port in chain["elements"] if kind == "edge"]
        pulsed = [name for name, port in flops if port == clock]
        held = [name for name, port in flops if port != clock]
        moved = [name for name in pulsed if captured(name, capture) != loaded(name, capture)]
        changed = [name for name in held if captured(name, capture) != loaded(name, capture)]
        checked = [crossing for crossing in crossings if crossing["domain"] == clock]
        wrong = [crossing["stage"] for crossing in checked
                 if captured(crossing["stage"], capture) != loaded(crossing["source"], capture) ^ crossing["inverted"]]
        print(f"{capture + 1:<8} {clock:<7} {len(pulsed):>12} {len(moved):>8} {len(held):>10} {len(changed):>8} "
              f"{len(checked):>7} {len(wrong):>10}")
        if not moved:
            failures.append(f"with {clock} pulsed alone, no flop of {clock} changed, so nothing was captured")
        if changed:
            failures.append(f"with {clock} pulsed alone, {len(changed)} of {len(held)} held flops changed, "
                            f"first {changed[0]}")
        if wrong:
            failures.append(f"with {clock} pulsed alone, {len(wrong)} of {len(checked)} synchronizer stages did "
                            f"not capture their source, first {wrong[0]}")
    mode = ", held clocks pulsed early" if args.break_capture else ""
    print(f"{len(where)} chain elements on {chain_count} chains, {stages} synchronizer stages, "
          f"{cycles} cycles at {PERIOD} ns{mode}")
    if failures:
        raise CheckError("; ".join(failures))


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    print(f"PASS {NAME}")
