#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kit
from kit import CheckError

NAME = "antenna_strict"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"] + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"] + ["Ant.g", "Ant.h", "Ant.i"])
REQUIRED_LAYERS = ["activ_drw", "gatpoly_drw", "cont_drw", "metal1_drw"]
LISTED = 10

# net property that each cumulative rule compares with its limit
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIOS = dict([(f"Ant.{kind}_{metal}", total) for metal, total in zip(METALS, METAL_SUMS) for kind in "be"]
              + [(f"Ant.{kind}_{via}", total) for via, total in zip(VIAS, VIA_SUMS) for kind in "df"])

# The kit deck decides has_diode once, on the net as the last metal joins it, so a gate whose only diode is a
# driver in another block counts as protected on every lower metal. The strict copy zeroes a level's ratio only
# when the net as joined up to that level already has 0.16 um2 of diffusion, and holds every cumulative sum to
# the limits without a diode (Ant.b and Ant.d).
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", lambda match: "0"),
    (r"\{ var =>", lambda match: '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]


def arguments():
    parser = argparse.ArgumentParser(description="Kit antenna deck with a diode required at every metal level.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=6 * 3600)
    return parser.parse_args()


def strict_deck(work):
    kit_decks = os.path.join(kit.kit_dir(), "..", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    kit_decks = os.path.realpath(kit_decks)
    with open(kit.existing(os.path.join(kit_decks, "antenna.drc"), "kit antenna deck")) as handle:
        text = handle.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise CheckError(f"the kit antenna deck has {count} matches of {pattern!r}, not one; the edit needs review")

    # the copy lives in the work folder, so it is pointed at the kit for its rule values
    text, count = re.subn(r"^( *)script_dir = .*$", lambda match: f"{match.group(1)}script_dir = {kit_decks!r}",
                          text, flags=re.M)
    if count != 1:
        raise CheckError(f"the kit antenna deck sets script_dir {count} times, not once")

    deck = os.path.join(work, "strict_antenna.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


def run_deck(deck, gds, top, work, threads, timeout):
    report = os.path.join(work, "antenna.lyrdb")
    log = os.path.join(work, "klayout.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError("klayout is not on PATH")
        except subprocess.TimeoutExpired:
            raise CheckError(f"klayout ran past {timeout} s, see {log}")
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        raise CheckError(f"klayout exited with {result.returncode}, see {log}")
    errors = [line for line in lines[1:] if re.search(r"\bERROR\b|Traceback", line)]
    if errors:
        raise CheckError(f"klayout reported an error: {errors[0].strip()}")
    counts = {}
    for line in lines:
        match = re.search(r": (\w+) has (\d+) polygons$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    empty = [name for name in REQUIRED_LAYERS if counts.get(name, 0) == 0]
    if empty:
        raise CheckError(f"nothing to check in {top}: no polygons on {', '.join(empty)}, see {log}")
    if not any("Executing rule Ant.i" in line for line in lines):
        raise CheckError(f"the deck stopped before its last rule, see {log}")
    return report, counts, time.time() - start


def category_name(text):
    name = (text or "").strip()
    if len(name) > 1 and name[0] == name[-1] == "'":
        name = name[1:-1].replace("\\'", "'")
    return name


def parse_report(report, top):
    if not os.path.isfile(report) or os.path.getsize(report) == 0:
        raise CheckError(f"klayout wrote no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"cannot read {report}: {error}")
    if root.tag != "report-database":
        raise CheckError(f"{report} is not a report database")

    categories = [category_name(element.text) for element in root.findall("./categories/category/name")]
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        raise CheckError(f"the report has no category {', '.join(missing)}")
    cells = [category_name(element.text) for element in root.findall("./cells/cell/name")]
    if top not in cells:
        raise CheckError(f"the report does not name the top cell {top}")

    markers = dict((rule, []) for rule in categories)
    for item in root.iterfind("./items/item"):
        rule = category_name(item.findtext("category"))
        if rule not in markers:
            raise CheckError(f"a marker of unknown category {rule!r} in {report}")
        values = [(value.text or "").strip() for value in item.findall("./values/value")]
        if not values:
            raise CheckError(f"a marker of {rule} without a shape in {report}")
        markers[rule].append((category_name(item.findtext("cell")), values))
    return categories, markers


def shape_of(values):
    for value in values:
        match = re.match(r"(polygon|box|edge-pair|edge|path): *\((.*)\)$", value)
        if match:
            return match.group(1), [tuple(float(number) for number in point.split(","))
                                    for point in re.split(r"[;/]", match.group(2).replace("(", "").replace(")", ""))
                                    if "," in point]
    raise CheckError(f"a marker without a readable shape: {values}")


def ratio_of(values, name):
    for value in values:
        match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
        if match and match.group(1) == name:
            try:
                return float(match.group(2))
            except ValueError:
                raise CheckError(f"cannot read the value {value!r}")
    return None


def main():
    args = arguments()
    gds = kit.existing(args.gds, "GDS")
    os.makedirs(args.work, exist_ok=True)
    deck = strict_deck(args.work)
    report, counts, seconds = run_deck(deck, gds, args.top, args.work, args.threads, args.timeout)
    categories, markers = parse_report(report, args.top)

    print(f"{'rule':<18} {'markers':>8} {'worst ratio':>12}")
    places = {}
    total = 0
    for rule in RULES + [name for name in categories if name not in RULES]:
        found = markers[rule]
        worst = None
        for cell, values in found:
            ratio = ratio_of(values, RATIOS.get(rule))
            if ratio is not None and (worst is None or ratio > worst):
                worst = ratio
            kind, points = shape_of(values)
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            place = (cell, round((min(xs) + max(xs)) / 2, 3), round((min(ys) + max(ys)) / 2, 3))
            places.setdefault(place, []).append((rule, ratio))
        total += len(found)
        print(f"{rule:<18} {len(found):>8} {f'{worst:.1f}' if worst is not None else '-':>12}")

    # one gate can break several cumulative rules, so markers are listed by place
    for (cell, x, y), found in list(places.items())[:LISTED]:
        names = f"{found[0][0]} and {len(found) - 1} more" if len(found) > 1 else found[0][0]
        ratios = [ratio for rule, ratio in found if ratio is not None]
        print(f"marker in {cell} at ({x:.3f}, {y:.3f}) um: {names}"
              + (f", worst ratio {max(ratios):.1f}" if ratios else ""))
    if len(places) > LISTED:
        print(f"{len(places) - LISTED} more places with markers, see the report")
    print(f"{args.top}: {counts['gatpoly_drw']} GatPoly and {counts['metal1_drw']} Metal1 polygons read, "
          f"{len(RULES)} rules, {total} markers at {len(places)} places, {seconds / 60:.1f} min")
    if total:
        raise CheckError(f"{total} antenna markers in {args.top}, see {report}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    print(f"PASS {NAME}")
