#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kit
from kit import CheckError

NAME = "four_state"
CONTROLS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "tdo_en", "tdo"]


def arguments():
    parser = argparse.ArgumentParser(description="Four-state simulation of tvd_top from power-up, in Icarus.")
    parser.add_argument("--rtl", nargs="+", default=["rtl/common", "rtl/tile", "rtl/top"],
                        help="folders or files of the RTL")
    parser.add_argument("--top", default="tvd_top")
    parser.add_argument("--idcode", type=lambda text: int(text, 0), default=0x20070001,
                        help="IDCODE that the TAP must shift out")
    parser.add_argument("--idle-cycles", type=int, default=400)
    parser.add_argument("--work", default="build/own_checks/four_state")
    parser.add_argument("--timeout", type=int, default=1200)
    return parser.parse_args()


def sources_of(entries):
    found = []
    for entry in entries:
        if os.path.isdir(entry):
            files = sorted(glob.glob(os.path.join(entry, "*.sv")) + glob.glob(os.path.join(entry, "*.v")))
            if not files:
                raise CheckError(f"no RTL in {entry}")
            found += files
        else:
            found.append(kit.existing(entry, "RTL file"))
    if not found:
        raise CheckError("no RTL given")
    return [os.path.abspath(path) for path in found]


def icarus_copy(sources, folder):
    """Icarus 13 wants an explicit cast where an enum variable takes a conditional of two of its constants,
    which the language allows without one. The copy adds that cast and changes nothing else."""
    os.makedirs(folder, exist_ok=True)
    copies = []
    rewrites = 0
    for path in sources:
        with open(path) as handle:
            text = handle.read()
        count = 0
        for type_name in re.findall(r"typedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;", text):
            names = []
            for group in re.findall(rf"^\s*{type_name}\s+([\w\s,]+);", text, flags=re.M):
                names += [name.strip() for name in group.split(",") if name.strip()]
            for name in names:
                pattern = rf"((?:^|[:;]|\bbegin|\belse)\s*{name}\s*<?=(?!=)\s*)([^;?]+\?[^;:]+:[^;]+);"
                text, done = re.subn(pattern, rf"\1{type_name}'(\2);", text, flags=re.M)
                count += done
        if count:
            copy = os.path.join(folder, os.path.basename(path))
            with open(copy, "w") as handle:
                handle.write(text)
            copies.append(copy)
            rewrites += count
        else:
            copies.append(path)
    return copies, rewrites


TESTBENCH = """`timescale 1ns/1ps
module four_state_tb;
  localparam int IDLE_CYCLES = @IDLE@;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic core_checked = 1'b0;
  logic tap_checked = 1'b0;
  logic m_axis_tready = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire tdo;
  wire tdo_en;
  wire [19:0] scan_out;
  logic [31:0] idcode;

  always #4.854 clk = ~clk;
  initial begin
    #7.3;
    forever #25 tck = ~tck;
  end

  @TOP@ dut (
    .clk(clk),
    .rst_n(rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // unknown control outputs, sampled just after every clock edge from the release of their reset
  int samples [6];
  int unknown [6];
  realtime first [6];

  task automatic sample();
    logic [5:0] value;
    logic [5:0] watched;
    value = {tdo, tdo_en, m_axis_tuser, m_axis_tlast, m_axis_tvalid, s_axis_tready};
    watched = {tap_checked && tdo_en === 1'b1, tap_checked, {4{core_checked}}};
    for (int index = 0; index < 6; index++)
      if (watched[index]) begin
        samples[index]++;
        if ($isunknown(value[index])) begin
          if (unknown[index] == 0)
            first[index] = $realtime;
          unknown[index]++;
        end
      end
  endtask

  always @(clk or tck) begin
    #0.1;
    sample();
  end

  task automatic tap_step(input logic mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  initial begin
    for (int index = 0; index < 6; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first[index] = 0;
    end

    // resets, longer than their minimum of 4 clk and 2 tck cycles
    repeat (8) @(posedge clk);
    #1.3 rst_n = 1'b1;
    core_checked = 1'b1;
    $display("FOUR_STATE released %0.3f ns", $realtime);
    repeat (3) @(posedge tck);
    #3.1 trst_n = 1'b1;
    tap_checked = 1'b1;

    // idle stream, the output first stalled and then ready
    repeat (IDLE_CYCLES / 2) @(posedge clk);
    #1.1 m_axis_tready = 1'b1;
    repeat (IDLE_CYCLES / 2) @(posedge clk);

    // idcode through Test-Logic-Reset, Run-Test/Idle and Shift-DR
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31, 1'b0);
      @(posedge tck);
      idcode[bit_index] = tdo;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    repeat (20) @(posedge clk);

    $display("FOUR_STATE idcode %h", idcode);
    $display("FOUR_STATE end %0.3f ns", $realtime);
    for (int index = 0; index < 6; index++)
      $display("FOUR_STATE signal %0d %0d %0d %0.3f", index, samples[index], unknown[index], first[index]);
    $finish;
  end
endmodule
"""


def main():
    args = arguments()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    sources = sources_of(args.rtl)
    copies, rewrites = icarus_copy(sources, os.path.join(work, "rtl"))
    cells = os.path.join(kit.kit_dir(), "sg13g2_stdcell", "verilog")
    models = kit.sram_models() + [kit.existing(os.path.join(cells, name)) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
    bench = os.path.join(work, "four_state_tb.sv")
    with open(bench, "w") as handle:
        handle.write(TESTBENCH.replace("@IDLE@", str(args.idle_cycles)).replace("@TOP@", args.top))

    log = os.path.join(work, "four_state.log")
    binary = os.path.join(work, "four_state.vvp")
    with open(log, "w") as handle:
        try:
            built = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", binary,
                                    bench] + copies + models, stdout=handle, stderr=subprocess.STDOUT,
                                   timeout=args.timeout)
            if built.returncode != 0:
                raise CheckError(f"iverilog failed, see {log}")
            ran = subprocess.run(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=args.timeout, cwd=work)
        except subprocess.TimeoutExpired:
            raise CheckError(f"Icarus ran past {args.timeout} s, see {log}")
        except FileNotFoundError as error:
            raise CheckError(f"Icarus is not installed ({error.filename})")
        handle.write(ran.stdout)
    if ran.returncode != 0:
        raise CheckError(f"vvp failed (exit {ran.returncode}), see {log}")
    errors = [line for line in ran.stdout.splitlines() if re.search(r"\berror\b|assert", line, flags=re.I)]
    if errors:
        raise CheckError(f"the simulation reported an error: {errors[0].strip()}")

    results = {}
    idcode = None
    released = end = None
    for line in ran.stdout.splitlines():
        if not line.startswith("FOUR_STATE"):
            continue
        words = line.split()
        if words[1] == "signal" and len(words) == 6:
            results[CONTROLS[int(words[2])]] = (int(words[3]), int(words[4]), float(words[5]))
        elif words[1] == "idcode":
            idcode = words[2]
        elif words[1] == "released":
            released = float(words[2])
        elif words[1] == "end":
            end = float(words[2])
        else:
            raise CheckError(f"cannot read {line.strip()!r}")
    if len(results) != len(CONTROLS) or idcode is None or released is None or end is None:
        raise CheckError(f"the simulation ended without its summary, see {log}")

    print(f"{'output':<14} {'samples':>8} {'unknown':>8} {'first unknown':>14}")
    failures = []
    for name in CONTROLS:
        samples, unknown, first = results[name]
        print(f"{name:<14} {samples:>8} {unknown:>8} {f'{first:.1f} ns' if unknown else '-':>14}")
        if samples == 0:
            failures.append(f"{name} was never sampled")
        if unknown:
            failures.append(f"{name} unknown {unknown} times, first at {first:.1f} ns")
    print(f"rst_n released at {released:.1f} ns, checked to {end:.1f} ns ({args.idle_cycles} idle clk cycles, "
          f"m_axis_tready low for the first half, then IDCODE); IDCODE read {idcode}; "
          f"RTL copied with {rewrites} enum casts for Icarus")
    if not re.fullmatch(r"[0-9a-fA-F]{8}", idcode) or int(idcode, 16) != args.idcode:
        failures.append(f"IDCODE read {idcode}, not {args.idcode:08x}")
    if failures:
        raise CheckError("; ".join(failures))


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    print(f"PASS {NAME}")
