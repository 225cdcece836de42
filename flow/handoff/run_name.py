import argparse
import csv
import hashlib
import json
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], check=True, capture_output=True,
                          text=True).stdout.strip()
    # the recorded run itself rewrites runs/signoff.csv
    changes = subprocess.run(["git", "status", "--porcelain", "--", ".", ":!runs/signoff.csv"], check=True,
                             capture_output=True, text=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def write(options):
    report = json.load(open(options.report))
    row = {"name": options.name or "unnamed", "commit": commit(), "verdict": report["verdict"],
           "report": options.report, "sha256": digest(options.report)}
    with open(options.out, "w", newline="") as handle:
        table = csv.DictWriter(handle, fieldnames=list(row), delimiter="\t", lineterminator="\n")
        table.writeheader()
        table.writerow(row)
    print("\t".join(row.values()))


def describe(path, level, files):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if len(rows) != 1:
        sys.exit(f"run_name: {path} holds {len(rows)} runs, not one")
    row = rows[0]
    if digest(row["report"]) != row["sha256"]:
        sys.exit(f"run_name: {row['report']} is not the report of run {row['name']} ({path})")
    inputs = json.load(open(row["report"]))["inputs"]
    for handoff, built in files:
        if built in inputs and digest(handoff) != inputs[built]:
            sys.exit(f"run_name: {handoff} differs from the {built} that run {row['name']} signed off")
    return f"{level} {row['name']} (commit {row['commit']}, {row['verdict']}, report {row['sha256'][:12]})"


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write"])
    parser.add_argument("--name", default="")
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    write(parser.parse_args())
