import argparse
import hashlib
import os
import subprocess
import sys

from run_name import describe

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="hand-off folder, which holds every file listed")
parser.add_argument("--out", required=True)
parser.add_argument("--run", action="append", default=[], help="level=the level's signoff_run.tsv")
parser.add_argument("files", nargs="+", help="file=level,level")
options = parser.parse_args()

# the top's GDS must be the one that its run signed off
checked = {"tvd_top": [(os.path.join(options.dir, "tvd_top.gds"), "build/tvd_top/6_final.gds")], "tvd_tile": []}
runs = {}
for entry in options.run:
    level, path = entry.split("=", 1)
    runs[level] = describe(path, level, checked[level])
commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True, text=True).stdout
if changes.strip():
    commit += "-dirty"

lines = ["file\tbytes\tsha256\tcommit\truns"]
for entry in options.files:
    name, levels = entry.split("=", 1)
    path = os.path.join(options.dir, name)
    if not os.path.isfile(path):
        sys.exit(f"manifest: {path} does not exist")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    sources = "; ".join(runs[level] for level in levels.split(","))
    lines.append(f"{name}\t{os.path.getsize(path)}\t{digest.hexdigest()}\t{commit}\t{sources}")

with open(options.out + ".tmp", "w") as handle:
    handle.write("\n".join(lines) + "\n")
os.replace(options.out + ".tmp", options.out)
print("\n".join(lines))
