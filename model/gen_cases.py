import argparse
import pathlib
import sys
import textwrap

import numpy as np

import tvd_model as model

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
GENERATOR = "model/gen_cases.py"


# test images

def xray_panel(height, width, seed):
    rng = np.random.RandomState(seed)
    y, x = np.mgrid[0:height, 0:width].astype(np.float64)
    y /= height
    x /= width

    # open field with a heel-effect slope, in photons
    open_field = 3900.0 * (1.0 - 0.12 * x)

    # attenuation: body, bones, a wire edge and a few lesions
    mu = np.zeros_like(x)
    body = 1.0 - ((x - 0.5) / 0.45) ** 2 - ((y - 0.55) / 0.6) ** 2
    mu += 2.2 * np.sqrt(np.clip(body, 0.0, None))
    for _ in range(3):
        cx, cy = rng.uniform(0.15, 0.85, 2)
        rx, ry = rng.uniform(0.05, 0.2, 2)
        bone = 1.0 - ((x - cx) / rx) ** 2 - ((y - cy) / ry) ** 2
        mu += 1.1 * np.sqrt(np.clip(bone, 0.0, None))
    wire_x = rng.uniform(0.2, 0.8)
    mu += 1.5 * ((np.abs(x - wire_x) < 0.03) & (y > 0.1) & (y < 0.9))
    for _ in range(4):
        cx, cy = rng.uniform(0.1, 0.9, 2)
        radius = rng.uniform(0.02, 0.06)
        mu -= 0.4 * np.exp(-((x - cx) ** 2 + (y - cy) ** 2) / (2 * radius ** 2))

    photons = np.clip(open_field * np.exp(-mu), 50.0, 4000.0)
    counts = rng.poisson(photons) * 10
    return np.clip(counts, 500, 40000).astype(np.int64)


def panel_groups(panel, overlap, tile_cols=32):
    height, width = model.group_shape(tile_cols)
    step_y = height - 2 * overlap
    step_x = width - 2 * overlap
    padded = np.pad(panel, overlap, mode="symmetric")
    groups = []
    for top in range(0, panel.shape[0], step_y):
        for left in range(0, panel.shape[1], step_x):
            groups.append(padded[top:top + height, left:left + width])
    return groups


def noise_table(scale):
    positions = np.array(model.segment_starts(), dtype=np.float64)
    ratio = scale / positions
    return [int(round(65535 * value / (1 + value))) for value in ratio]


def random_table(seed):
    rng = np.random.RandomState(seed)
    nodes = rng.randint(0, 65536, model.NODE_COUNT)
    nodes[::7] = 0
    nodes[3::7] = 65535
    return [int(value) for value in nodes]


def node_writes(nodes):
    return [(address, value) for address, value in enumerate(nodes)]


def edge_image(seed, tile_cols=32):
    rng = np.random.RandomState(seed)
    height, width = model.group_shape(tile_cols)
    image = np.zeros((height, width), dtype=np.int64)
    band = height // 4
    y, x = np.mgrid[0:band, 0:width]

    # extremes and checkerboards
    extremes = np.array([0, 1, 2, 3, 65535, 65534])
    image[0:band] = extremes[rng.randint(0, extremes.size, (band, width))]
    quarter = width // 4
    image[0:band, 0:quarter] = 65535 * ((x[:, 0:quarter] + y[:, 0:quarter]) % 2)
    image[0:band, quarter:2 * quarter] = 0
    image[0:band, 2 * quarter:3 * quarter] = 65535

    # isolated spikes and dips, which the third iteration at large steps pushes past 0 and 65535
    spikes = rng.randint(1, 65536, (len(range(1, band, 3)), len(range(1, quarter, 3))))
    image[1:band:3, quarter + 1:2 * quarter:3] = spikes
    image[1:band:3, 2 * quarter + 1:3 * quarter:3] = 65535 - spikes

    # every weight segment, at its ends and middle
    values = [0, 1]
    for start, end in zip(model.segment_starts()[:-1], model.segment_starts()[1:]):
        length = end - start
        values += [start, start + 1, start + length // 2, end - 1]
    sweep = np.resize(rng.permutation(values), band * width)
    image[band:2 * band] = sweep.reshape(band, width)

    # steep ramps in x and y
    image[2 * band:3 * band] = np.clip((x * 4099 + y * 3001) % 131072 - 32768, 0, 65535)
    image[2 * band:3 * band, width // 2:] = np.clip(65535 - y[:, width // 2:] * 9000, 0, 65535)

    # full-range random with isolated spikes
    image[3 * band:] = rng.randint(0, 65536, (height - 3 * band, width))
    image[3 * band::3, ::5] = 65535
    image[3 * band + 1::3, 2::5] = 0
    return image


# cases

def case_workload():
    panel = xray_panel(96, 96, seed=1)
    beats = []
    for group in panel_groups(panel, 8):
        beats += model.group_beats(group)
    notes = ("Four groups (a 2 x 2 tiling of a 96 x 96 noisy panel) with reset settings and no configuration "
             "packet, for the throughput figure and the power activity.")
    return beats, notes, 32


def case_config():
    panel = xray_panel(96, 96, seed=2)
    groups = panel_groups(panel, 8)
    writes = [
        node_writes(noise_table(2000.0))
        + [(model.ADDRESS_ITERATIONS, 1), (model.ADDRESS_OVERLAP, 4),
           (model.ADDRESS_SIGMA_SHIFT, 9), (model.ADDRESS_TAU_SHIFT, 5)],
        [(0x1F, 0x1234), (0x24, 0x0003), (0x80, 0x0005), (0xFF, 0xFFFF),
         (model.ADDRESS_ITERATIONS, 0), (model.ADDRESS_OVERLAP, 7),
         (model.ADDRESS_SIGMA_SHIFT, 4), (model.ADDRESS_TAU_SHIFT, 6)]
        + [(address, value) for address, value in enumerate(random_table(21)) if address % 3 == 0],
        [(model.ADDRESS_ITERATIONS, 2), (model.ADDRESS_OVERLAP, 14),
         (model.ADDRESS_SIGMA_SHIFT, 0), (model.ADDRESS_TAU_SHIFT, 14)]
        + node_writes([65535 * (address % 2) for address in range(model.NODE_COUNT)])
        + [(5, 0x0100), (5, 0x7000)],
        [(model.ADDRESS_ITERATIONS, 1), (model.ADDRESS_OVERLAP, 2),
         (model.ADDRESS_SIGMA_SHIFT, 0x00FB), (model.ADDRESS_TAU_SHIFT, 3),
         (0, 0xFFFF), (30, 0x0000), (14, 0x8000)],
    ]
    beats = []
    for index, group in enumerate(groups):
        beats += model.config_beats(writes[index], tuser_every_beat=index % 2 == 1)
        beats += model.group_beats(group)
    notes = ("A configuration packet before each of four groups changes the weight table, step sizes, "
             "iteration count and overlap. The packets also write unknown addresses (0x1F, 0x24, 0x80, 0xFF), "
             "ITERATIONS 0, OVERLAP 7 and 14, SIGMA_SHIFT below TAU_SHIFT + 3, TAU_SHIFT 14, "
             "one node twice, and SIGMA_SHIFT with data 0x00FB (bits 3:0 are kept). "
             "Packets 2 and 4 carry tuser on every beat, packets 1 and 3 on the first beat only. "
             "The writes to unknown addresses set the address error flag.")
    return beats, notes, 32


def case_short():
    panel = xray_panel(48, 96, seed=3)
    groups = panel_groups(panel, 8)
    beats = []
    for iterations, group in zip((1, 2), groups):
        beats += model.config_beats([(model.ADDRESS_ITERATIONS, iterations)])
        beats += model.group_beats(group)
    notes = "Two groups with ITERATIONS 1 and 2, each set by a one-beat configuration packet."
    return beats, notes, 32


def case_edge():
    nodes = random_table(41)
    settings = [(1, 0, 15), (2, 3, 0), (3, 15, 12)]
    beats = model.config_beats(node_writes(nodes) + [(model.ADDRESS_OVERLAP, 0)])
    for index, (iterations, sigma_shift, tau_shift) in enumerate(settings):
        image = edge_image(50 + index)
        if index == 1:
            image = image.T.copy()
        if index == 2:
            image = image[::-1, ::-1].copy()
        beats += model.config_beats([(model.ADDRESS_ITERATIONS, iterations),
                                     (model.ADDRESS_SIGMA_SHIFT, sigma_shift),
                                     (model.ADDRESS_TAU_SHIFT, tau_shift)])
        beats += model.group_beats(image)
    notes = ("Three groups of extreme pixels (0 to 3, 65534, 65535, checkerboards of 0 and 65535, "
             "steep ramps, every weight segment at its ends and middle) with OVERLAP 0 and a weight table "
             "with nodes at 0 and 65535. Group 1 runs one iteration at TAU_SHIFT 15, group 2 two iterations "
             "at SIGMA_SHIFT 3 and TAU_SHIFT 0 (the dual sum and the projection saturate), "
             "group 3 three iterations at SIGMA_SHIFT 15 and TAU_SHIFT 12 (isolated spikes push v past 0 and 65535).")
    return beats, notes, 32


def case_malformed():
    panel = xray_panel(96, 96, seed=4)
    groups = panel_groups(panel, 8)
    beats = model.config_beats([(model.ADDRESS_ITERATIONS, 1)])

    early = model.group_beats(groups[0])[:700]
    early[-1] = (early[-1][0], 0, 1)
    beats += early

    single = model.group_beats(groups[1])[:1]
    single[0] = (single[0][0], 0, 1)
    beats += single

    missing = model.group_beats(groups[2])
    missing[-1] = (missing[-1][0], 0, 0)
    extra = model.config_beats([(model.ADDRESS_ITERATIONS, 5)] * 37)
    beats += missing + extra

    good = model.group_beats(groups[3])
    good[100] = (good[100][0], 1, 0)
    beats += good
    notes = ("ITERATIONS 1, then a group ending with tlast on beat 700, a group of one beat with tlast, "
             "a group without tlast followed by 37 beats that are dropped (the first has tuser set and writes "
             "ITERATIONS 5, the last has tlast), and a good group with tuser set on beat 101. "
             "The framing error flag must be set at the end and the address error flag clear.")
    return beats, notes, 32


def case_short_w16():
    panel = xray_panel(112, 32, seed=5)
    groups = panel_groups(panel, 8, tile_cols=16)
    beats = []
    for iterations, group in zip((1, 2), groups):
        beats += model.config_beats([(model.ADDRESS_ITERATIONS, iterations)])
        beats += model.group_beats(group)
    notes = "The short case for TILE_COLS 16 (groups of 32 x 128 pixels)."
    return beats, notes, 16


CASES = {
    "workload": case_workload,
    "config": case_config,
    "short": case_short,
    "edge": case_edge,
    "malformed": case_malformed,
    "short_w16": case_short_w16,
}


# tile cases

# register values of each pass, which the top clamps before the tiles take them
TILE_PASS_REGISTERS = [(10, 2), (13, 10), (3, 0), (0, 14), (4, 1), (2, 5)]


def tile_group(seed, tile_cols):
    rng = np.random.RandomState(seed)
    height, width = model.group_shape(tile_cols)
    image = rng.randint(0, 65536, (height, width))
    image[height // 4:height // 2] = xray_panel(height // 4, width, seed)
    return image.astype(np.int64)


def tile_pairs(image, tile, tile_cols):
    rows = model.PASS_WORDS // tile_cols
    top = rows * (tile >> 1)
    left = tile_cols * (tile & 1)
    quadrant = image[top:top + rows, left:left + tile_cols]
    return quadrant[:, 0::2].ravel(), quadrant[:, 1::2].ravel()


TILE_SEEDS = {32: 61, 16: 62}


def tile_case(tile_cols):
    seed = TILE_SEEDS[tile_cols]
    f = tile_group(seed, tile_cols)
    a = model.weight(f, random_table(seed))
    passes = []
    for index, (sigma_shift, tau_shift) in enumerate(TILE_PASS_REGISTERS):
        passes.append((int(index == 0),) + model.effective_steps(sigma_shift, tau_shift))

    u = ubar = p1 = p2 = None
    for first, s_eff, t_eff in passes:
        u, ubar, p1, p2 = model.iterate(u, ubar, p1, p2, f, a, s_eff, t_eff, first)

    load = []
    unload = []
    for tile in range(4):
        f_left, f_right = tile_pairs(f, tile, tile_cols)
        a_left, a_right = tile_pairs(a, tile, tile_cols)
        u_left, u_right = tile_pairs(u, tile, tile_cols)
        for index in range(f_left.size):
            load.append("%04x%04x%04x%04x" % (a_right[index], f_right[index], a_left[index], f_left[index]))
            unload.append("%04x%04x" % (u_right[index], u_left[index]))
    return load, passes, unload


def case_tile_steps():
    notes = ("ITER passes of one group on the four tiles, with SIGMA_SHIFT and TAU_SHIFT changed on every pass. "
             "The steps run from s 3, t 0 to s 15, t 12, and two of the register pairs (0, 14 and 2, 5) are "
             "changed by the clamps. The second quarter of the group's rows is a noisy panel and the rest is "
             "random over the whole range, with a weight table that has nodes at 0 and 65535. The first two "
             "passes are the pair that release 2.0 computed wrongly back to back.")
    return tile_case(32), notes, 32


def case_tile_steps_w16():
    notes = "The tile_steps passes for TILE_COLS 16, on a group of 32 x 128 pixels."
    return tile_case(16), notes, 16


TILE_CASES = {
    "tile_steps": case_tile_steps,
    "tile_steps_w16": case_tile_steps_w16,
}


# files

def hex_line(tdata, tuser, tlast):
    return "%x%016x" % ((tuser << 1) | tlast, tdata)


def write_hex(path, lines):
    text = "// written by %s\n" % GENERATOR + "".join(line + "\n" for line in lines)
    path.write_text(text)


def write_case(directory, build):
    beats, notes, tile_cols = build()
    block = model.Block(tile_cols)
    output = block.run(beats)
    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / "in.hex", [hex_line(*beat) for beat in beats])
    write_hex(directory / "out.hex", [hex_line(*beat) for beat in output])
    groups = len(block.groups)
    counts = [len(beats), len(output), groups, int(block.framing_error), tile_cols, int(block.address_error)]
    write_hex(directory / "counts.hex", ["%08x" % value for value in counts])
    return {
        "beats": len(beats),
        "outputs": len(output),
        "groups": groups,
        "framing": int(block.framing_error),
        "address": int(block.address_error),
        "tile_cols": tile_cols,
        "passes": sum(settings.passes for settings, _, _ in block.groups),
        "notes": notes,
    }


def write_tile_case(directory, build):
    (load, passes, unload), notes, tile_cols = build()
    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / "load.hex", load)
    write_hex(directory / "passes.hex", ["%x%x%x" % item for item in passes])
    write_hex(directory / "unload.hex", unload)
    write_hex(directory / "counts.hex", ["%08x" % value for value in (tile_cols, len(passes))])
    return {"tile_cols": tile_cols, "passes": passes, "notes": notes}


README_HEAD = """\
Test cases
==========

These cases are written by {generator} from the reference model in
model/tvd_model.py, and ``make cases`` writes them again. They must not be
edited by hand, because the model test compares them with a fresh run of the
generator.

Files
-----

Every case is a folder with three files, each read with ``$readmemh``. The
first line of each file is a ``//`` comment naming the generator.

============== ===================================================================
file           contents
============== ===================================================================
``in.hex``     input beats in stream order, one a line
``out.hex``    expected output beats in stream order, one a line
``counts.hex`` six 32-bit words: input beats, output beats, groups, framing
               error flag expected at the end, TILE_COLS of the case, address
               error flag expected at the end
============== ===================================================================

A beat line is the 66-bit word {{tuser, tlast, tdata[63:0]}} written as 17 hex
digits, so the first digit is 2 x tuser + tlast and the other 16 are tdata.
A testbench can read a file into ``logic [65:0] beats [0:{depth}]``.

The input is streamed in order and the output is compared beat by beat,
tuser and tlast included. The output does not depend on when beats are
offered or taken, so stalls on either side leave it unchanged. The framing
error flag is bit 26 of MBIST_STATUS and the address error flag is bit 27.

Cases
-----

The noisy groups are cut from synthetic X-ray panels (smooth shapes and
Poisson noise, 500 to 40,000 counts) the way the frame DMA supplies them.
Each group starts at minus the overlap, and pixels outside the panel are
mirrored about its edge with the edge pixel repeated. The cycle column counts
1,024 cycles for every load, iteration and final unload pass, and leaves out
the fill between passes.

{table}

{notes}

Tile cases
----------

A tile case drives the four ``tvd_tile`` of one group at their own ports,
wired to each other as in ``tvd_top``. It loads the group, runs its ITER
passes and unloads it, without the stream logic of the top.

============== ===================================================================
file           contents
============== ===================================================================
``load.hex``   load pairs of the tiles NW, NE, SW and SE, 512 a tile, one a line
               as 16 hex digits: {{a, f}} of the right pixel, then of the left
``passes.hex`` ITER passes in order, one a line as three hex digits:
               ``ctl_first``, ``ctl_sigma_shift``, ``ctl_tau_shift``
``unload.hex`` expected unload pairs in the order of ``load.hex``, one a line as
               8 hex digits: u of the right pixel, then of the left
``counts.hex`` two 32-bit words: TILE_COLS of the case and the number of passes
============== ===================================================================

Pairs are in quadrant raster order (yq major, xq minor), and the left pixel,
at an even xq, goes to port A. The steps are the effective ones that the top
gives the tiles, so t is at most 12 and s at least t + 3. The expected unload
does not depend on the gaps between passes, provided each ITER starts at
least 1,024 cycles after the one before, nor on stalls of the load and
unload. The cycle column counts 1,024 cycles for the load, every pass and
the unload.

{tile_table}

{tile_notes}
"""


def table_text(header, rows):
    rows = [header] + rows
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def notes_text(summary):
    notes = []
    for name, item in summary.items():
        text = textwrap.fill(item["notes"], width=76, initial_indent="  ", subsequent_indent="  ")
        notes.append("``{}``\n{}\n".format(name, text))
    return "\n".join(notes).rstrip()


def readme(summary, tile_summary):
    header = ("case", "TILE_COLS", "in beats", "out beats", "groups", "framing error", "address error", "cycles")
    rows = []
    for name, item in summary.items():
        cycles = 1024 * (item["passes"] + item["groups"] + 1)
        rows.append((name, str(item["tile_cols"]), str(item["beats"]), str(item["outputs"]),
                     str(item["groups"]), str(item["framing"]), str(item["address"]), "{:,}".format(cycles)))

    tile_header = ("case", "TILE_COLS", "passes", "s and t of each pass", "cycles")
    tile_rows = []
    for name, item in tile_summary.items():
        steps = ", ".join("%d %d" % (s_eff, t_eff) for _, s_eff, t_eff in item["passes"])
        cycles = 1024 * (len(item["passes"]) + 2)
        tile_rows.append((name, str(item["tile_cols"]), str(len(item["passes"])), steps, "{:,}".format(cycles)))

    depth = max(max(item["beats"], item["outputs"]) for item in summary.values()) - 1
    return README_HEAD.format(generator=GENERATOR, depth=depth, table=table_text(header, rows),
                              notes=notes_text(summary), tile_table=table_text(tile_header, tile_rows),
                              tile_notes=notes_text(tile_summary))


def main(argv):
    parser = argparse.ArgumentParser(description="write the test cases of tests/cases")
    parser.add_argument("output", nargs="?", default=str(REPOSITORY / "tests" / "cases"))
    arguments = parser.parse_args(argv)
    root = pathlib.Path(arguments.output)

    summary = {}
    for name, build in CASES.items():
        summary[name] = write_case(root / name, build)
        item = summary[name]
        print("%-10s in %5d  out %5d  groups %d  framing %d  address %d" %
              (name, item["beats"], item["outputs"], item["groups"], item["framing"], item["address"]))
    tile_summary = {}
    for name, build in TILE_CASES.items():
        tile_summary[name] = write_tile_case(root / name, build)
        print("%-14s TILE_COLS %d  passes %d" % (name, tile_summary[name]["tile_cols"], len(tile_summary[name]["passes"])))
    (root / "README.rst").write_text(readme(summary, tile_summary))


if __name__ == "__main__":
    main(sys.argv[1:])
