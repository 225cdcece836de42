import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

# stage results of each level in flow order, then the final files and views
LEVELS = {
    "tvd_tile": ["1_synth.v", "2_1_floorplan.odb", "2_floorplan.odb", "3_1_gpl.odb", "3_2_place.odb", "3_3_spares.odb",
                 "4_1_cts.odb", "4_cts.odb", "5_1_grt.odb", "5_route.odb", "5_3_fix.odb", "6_final.odb", "6_final.v",
                 "6_final.def", "6_final_slow.spef", "6_final_typ.spef", "6_final_fast.spef", "6_final.gds",
                 "views/tvd_tile_slow.lib", "views/tvd_tile_typ.lib", "views/tvd_tile_fast.lib", "views/tvd_tile.lef"],
    "tvd_top": ["1_synth.v", "2_1_link.odb", "2_floorplan.odb", "3_1_gpl.odb", "3_1_scan.odb", "3_1_spares.odb",
                "3_2_place.odb", "4_1_tree.odb", "4_1_balanced.odb", "4_2_cts.odb", "4_cts.odb", "5_1_grt.odb",
                "5_2_route.odb", "5_3_fix.odb", "5_4_eco.odb", "5_5_shift.odb", "5_6_setup.odb",
                "5_7_setup.odb", "6_final.odb", "6_final.v", "6_final.def",
                "6_final_slow.spef", "6_final_typ.spef", "6_final_fast.spef", "6_final.gds"],
}

# lines that carry the date or the path of a run
VOLATILE = re.compile(rb"^(\*DATE|\*PROGRAM|\*VERSION|\s*date\s*:|\s*revision\s*:|\s*comment\s*:)")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        if path.endswith((".spef", ".lib")):
            for line in handle:
                if not VOLATILE.match(line):
                    sha.update(line)
        else:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


# a database's DEF, since its bytes can differ in what the tools keep beside the design
def def_digest(path, work):
    out = os.path.join(work, hashlib.sha256(path.encode()).hexdigest()[:16] + ".def")
    script = os.path.join(work, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {path}\nwrite_def {out}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script], check=True,
                   capture_output=True)
    return digest(out)


def figures(build, level):
    path = os.path.join(build, level, "signoff", "report.json")
    if not os.path.isfile(path):
        return f"no report {path}", {}
    report = json.load(open(path))
    return report["verdict"], report["figures"]


parser = argparse.ArgumentParser()
parser.add_argument("first", help="one build folder")
parser.add_argument("second", help="the other build folder")
options = parser.parse_args()

differ = 0
work = tempfile.mkdtemp(prefix="compare_builds_")
for level, files in LEVELS.items():
    first_differ = None
    for name in files:
        paths = [os.path.join(build, level, name) for build in (options.first, options.second)]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            print(f"{level}\t{name}\tmissing {' '.join(missing)}")
            differ += 1
            continue
        same = digest(paths[0]) == digest(paths[1])
        note = ""
        if not same and name.endswith(".odb"):
            same = def_digest(paths[0], work) == def_digest(paths[1], work)
            note = " (DEF equal, database bytes differ)" if same else ""
        print(f"{level}\t{name}\t{'equal' if same else 'differ'}{note}")
        if not same:
            differ += 1
            first_differ = first_differ or name
    verdicts = [figures(build, level) for build in (options.first, options.second)]
    for key in sorted(set(verdicts[0][1]) | set(verdicts[1][1])):
        values = [verdict[1].get(key) for verdict in verdicts]
        # the wall time of a simulation is not a figure of the design
        if key.endswith("_simulation_s"):
            print(f"{level}\tfigure {key}\tnot compared {values[0]} {values[1]}")
            continue
        if values[0] != values[1]:
            print(f"{level}\tfigure {key}\tdiffer {values[0]} {values[1]}")
            differ += 1
    print(f"{level}\tverdict\t{verdicts[0][0]}, {verdicts[1][0]}")
    if verdicts[0][0] != "PASS" or verdicts[1][0] != "PASS":
        differ += 1
    if first_differ:
        print(f"{level}\tfirst stage that differs\t{first_differ}")

print(f"{'FAIL' if differ else 'PASS'} compare_builds: {differ} differences")
sys.exit(1 if differ else 0)
