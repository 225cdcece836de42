#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import sys
from decimal import Decimal, InvalidOperation
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kit
from kit import CheckError

NAME = "abstract_check"
REFERENCE = "tests/cases/abstract/release_1.1.json"
CLOCKS = ("clk", "tck")
CORNERS = ("slow", "typ", "fast")
TOLERANCE = 0.1


def arguments():
    parser = argparse.ArgumentParser(description="The hand-off abstract and port clock arrivals of tvd_top "
                                                 "against those of release 1.1.")
    parser.add_argument("--lef", default="build/handoff/tvd_top.lef")
    parser.add_argument("--report", default="build/tvd_top/signoff/report.json", help="the top's sign-off report")
    parser.add_argument("--reference", default=REFERENCE)
    parser.add_argument("--write", metavar="REFERENCE", help="write a reference from --lef and --report and check nothing")
    parser.add_argument("--move-pin", nargs=3, metavar=("PIN", "DX", "DY"),
                        help="check a copy of the LEF in which this pin is moved by DX DY um")
    parser.add_argument("--shift-arrival", nargs=3, metavar=("CLOCK", "CORNER", "NS"),
                        help="check a copy of the report in which this mean arrival is NS later")
    parser.add_argument("--work", default="build/own_checks/abstract_check", help="folder for the copies")
    return parser.parse_args()


def figure_name(clock, corner):
    return f"clock_arrival_{clock}_func_{kit.CORNER_NAMES[corner]}_ns"


def microns(value):
    text = format((Decimal(value.numerator) / Decimal(value.denominator)).normalize(), "f")
    return "0" if text in ("-0", "0") else text


# lef

def lef_tokens(text):
    for number, line in enumerate(text.splitlines(), 1):
        for token in line.split("#", 1)[0].split():
            yield token, number


class Lef:
    def __init__(self, path):
        self.path = kit.existing(path, "LEF")
        with open(path) as handle:
            self.tokens = list(lef_tokens(handle.read()))
        self.position = 0
        self.dbu = None
        self.macro = None
        self.origin = None
        self.size = None
        self.pins = {}
        self.parse()

    def fault(self, message, line=None):
        if line is None:
            line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise CheckError(f"{self.path} line {line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fault("the file ends inside a statement")
        token, _ = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def statement(self):
        """The tokens up to the next semicolon."""
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def expect(self, *words):
        for word in words:
            token = self.next()
            if token != word:
                self.fault(f"'{token}' where '{word}' was expected")

    def number(self, token):
        try:
            value = Fraction(Decimal(token))
        except (InvalidOperation, ValueError, OverflowError):
            self.fault(f"'{token}' is not a number")
        if self.dbu is None:
            self.fault("a coordinate before DATABASE MICRONS")
        if (value * self.dbu).denominator != 1:
            self.fault(f"{token} is off the {self.dbu} database units a micron")
        return value

    def parse(self):
        while self.peek() is not None:
            keyword = self.next()
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                self.statement()
            elif keyword == "UNITS":
                self.units()
            elif keyword == "MACRO":
                if self.macro is not None:
                    self.fault("a second MACRO")
                self.macro = self.next()
                self.macro_body()
            elif keyword == "END" and self.peek() == "LIBRARY":
                self.next()
                if self.peek() is not None:
                    self.fault("statements after END LIBRARY")
            else:
                self.fault(f"unparsed statement '{keyword}' outside the macro")
        if self.macro is None or self.size is None:
            self.fault("no MACRO with a SIZE")

    def units(self):
        while True:
            keyword = self.next()
            if keyword == "END":
                self.expect("UNITS")
                break
            words = self.statement()
            if keyword == "DATABASE":
                if len(words) != 2 or words[0] != "MICRONS" or not words[1].isdigit() or int(words[1]) == 0:
                    self.fault(f"unparsed DATABASE {' '.join(words)}")
                self.dbu = int(words[1])
        if self.dbu is None:
            self.fault("no DATABASE MICRONS in UNITS")

    def macro_body(self):
        self.origin = (Fraction(0), Fraction(0))
        while True:
            keyword = self.next()
            if keyword == "END":
                self.expect(self.macro)
                return
            if keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ"):
                self.statement()
            elif keyword in ("ORIGIN", "SIZE"):
                words = self.statement()
                if keyword == "ORIGIN" and len(words) == 2:
                    self.origin = tuple(self.number(word) for word in words)
                elif keyword == "SIZE" and len(words) == 3 and words[1] == "BY":
                    self.size = (self.number(words[0]), self.number(words[2]))
                else:
                    self.fault(f"unparsed {keyword} {' '.join(words)}")
            elif keyword == "PIN":
                self.pin(self.next())
            elif keyword == "OBS":
                self.obstructions()
            else:
                self.fault(f"unparsed statement '{keyword}' in MACRO {self.macro}")

    # obstructions are not compared, but each of their statements must close
    def obstructions(self):
        while self.peek() != "END":
            self.statement()
        self.next()

    def pin(self, name):
        line = self.tokens[self.position - 1][1]
        if name in self.pins:
            self.fault(f"PIN {name} twice", line)
        pin = {"direction": None, "use": None, "ports": []}
        while True:
            keyword = self.next()
            if keyword == "END":
                self.expect(name)
                break
            if keyword in ("DIRECTION", "USE"):
                words = self.statement()
                if len(words) != 1 or pin[keyword.lower()] is not None:
                    self.fault(f"unparsed {keyword} {' '.join(words)} in PIN {name}")
                pin[keyword.lower()] = words[0]
            elif keyword == "PORT":
                pin["ports"].append(self.port(name))
            else:
                self.fault(f"unparsed statement '{keyword} {' '.join(self.statement())}' in PIN {name}")
        self.pins[name] = pin

    def port(self, name):
        shapes = []
        layer = None
        while True:
            keyword = self.next()
            if keyword == "END":
                break
            words = self.statement()
            if keyword == "LAYER" and len(words) == 1:
                layer = words[0]
            elif keyword == "RECT" and len(words) == 4 and layer is not None:
                x1, y1, x2, y2 = (self.number(word) for word in words)
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                self.fault(f"unparsed statement '{keyword} {' '.join(words)}' in a PORT of PIN {name}")
        if not shapes:
            self.fault(f"a PORT of PIN {name} without a RECT")
        return sorted(shapes)


# reference

def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def read_report(path):
    kit.existing(path, "sign-off report")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: not JSON ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise CheckError(f"{path}: no figures")
    return report


def arrival(report, clock, corner):
    """A mean arrival as the sign-off reported it, or an error text."""
    value = report["figures"].get(figure_name(clock, corner))
    if value is None:
        return None, f"no figure {figure_name(clock, corner)}"
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        return None, f"figure {figure_name(clock, corner)} is {value!r}"
    return float(value), None


def write_reference(args):
    lef = Lef(args.lef)
    report = read_report(args.report)
    arrivals = {}
    for clock in CLOCKS:
        arrivals[clock] = {}
        for corner in CORNERS:
            value, error = arrival(report, clock, corner)
            if error:
                raise CheckError(f"{args.report}: {error}")
            arrivals[clock][corner] = value

    # the inputs are named from their common folder, since release builds live outside the repository
    common = os.path.commonpath([os.path.abspath(args.lef), os.path.abspath(args.report)])
    lef_name = os.path.relpath(os.path.abspath(args.lef), common)
    report_name = os.path.relpath(os.path.abspath(args.report), common)
    header = {
        "generated": f"written by python3 scripts/abstract_check.py --write {args.write} --lef {lef_name} "
                     f"--report {report_name}, both paths in the release build folder; never edit by hand",
        "lef": {"file": lef_name, "sha256": sha256(args.lef)},
        "report": {"file": report_name, "sha256": sha256(args.report), "name": report.get("name"),
                   "verdict": report.get("verdict")},
        "macro": lef.macro,
        "dbu": lef.dbu,
        "origin": [int(value * lef.dbu) for value in lef.origin],
        "size": [int(value * lef.dbu) for value in lef.size],
    }
    lines = ["{"]
    lines += [f" {json.dumps(key)}: {json.dumps(value)}," for key, value in header.items()]
    lines.append(' "pins": {')
    pins = []
    for name, pin in lef.pins.items():
        ports = [[[shape[0]] + [int(value * lef.dbu) for value in shape[1:]] for shape in port] for port in pin["ports"]]
        entry = {"direction": pin["direction"], "use": pin["use"], "ports": ports}
        pins.append(f"  {json.dumps(name)}: {json.dumps(entry)}")
    lines.append(",\n".join(pins))
    lines.append(" },")
    lines.append(f' "arrivals_ns": {json.dumps(arrivals)}')
    lines.append("}")
    os.makedirs(os.path.dirname(os.path.abspath(args.write)), exist_ok=True)
    with open(args.write, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {args.write}: {lef.macro} {microns(lef.size[0])} x {microns(lef.size[1])} um, {len(lef.pins)} pins, "
          f"arrivals from {report.get('name')} ({report.get('verdict')})")


def read_reference(path):
    kit.existing(path, "reference")
    try:
        with open(path) as handle:
            reference = json.load(handle)
        dbu = reference["dbu"]

        def unit(values):
            return [Fraction(value, dbu) for value in values]

        pins = {}
        for name, pin in reference["pins"].items():
            ports = sorted(sorted((shape[0], *unit(shape[1:])) for shape in port) for port in pin["ports"])
            pins[name] = {"direction": pin["direction"], "use": pin["use"], "ports": ports}
        arrivals = {(clock, corner): float(reference["arrivals_ns"][clock][corner])
                    for clock in CLOCKS for corner in CORNERS}
        return {"macro": reference["macro"], "origin": tuple(unit(reference["origin"])),
                "size": tuple(unit(reference["size"])), "pins": pins, "arrivals": arrivals}
    except (json.JSONDecodeError, KeyError, TypeError, ValueError, IndexError) as error:
        raise CheckError(f"{path}: unreadable reference ({type(error).__name__} {error})")


# bad copies

def moved_lef(path, pin, dx, dy, work):
    with open(kit.existing(path, "LEF")) as handle:
        lines = handle.read().split("\n")
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        elif inside and words[:1] == ["RECT"] and len(words) == 6 and words[5] == ";":
            x1, y1, x2, y2 = (Decimal(word) for word in words[1:5])
            corners = [x1 + dx, y1 + dy, x2 + dx, y2 + dy]
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {' '.join(format(value.normalize(), 'f') for value in corners)} ;"
            moved += 1
    if not moved:
        raise CheckError(f"{path}: no RECT of PIN {pin} to move")
    os.makedirs(work, exist_ok=True)
    target = os.path.join(work, os.path.basename(path))
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return target


def shifted_report(path, clock, corner, late, work):
    report = read_report(path)
    name = figure_name(clock, corner)
    if not isinstance(report["figures"].get(name), (int, float)):
        raise CheckError(f"{path}: no figure {name} to shift")
    report["figures"][name] += late
    os.makedirs(work, exist_ok=True)
    target = os.path.join(work, "report.json")
    with open(target, "w") as handle:
        json.dump(report, handle, indent=1)
    return target


# comparison

def shapes_text(ports):
    return ", ".join(f"{shape[0]} {' '.join(microns(value) for value in shape[1:])}" for port in ports for shape in port)


def pin_text(pin):
    return f"{pin['direction']} {pin['use']}, {shapes_text(pin['ports'])}"


def compare_pin(name, expected, found):
    if found is None:
        return False, f"missing, release 1.1 has {pin_text(expected)}"
    faults = []
    for key in ("direction", "use"):
        if found[key] != expected[key]:
            faults.append(f"{key.upper()} {found[key]}, expected {expected[key]}")
    ports = sorted(found["ports"])
    if ports != expected["ports"] and len(expected["ports"]) > 1:
        missing = [port for port in expected["ports"] if port not in ports]
        extra = [port for port in ports if port not in expected["ports"]]
        faults.append(f"{len(ports)} ports, expected {len(expected['ports'])}"
                      + (f", missing {shapes_text(missing)}" if missing else "")
                      + (f", not in release 1.1 {shapes_text(extra)}" if extra else ""))
    elif ports != expected["ports"]:
        faults.append(f"{shapes_text(ports)}, expected {shapes_text(expected['ports'])}")
        shapes = [shape for port in ports for shape in port]
        wanted = [shape for port in expected["ports"] for shape in port]
        if len(shapes) == len(wanted) == 1 and shapes[0][0] == wanted[0][0]:
            shift = [shapes[0][index] - wanted[0][index] for index in (1, 2, 3, 4)]
            if shift[0] == shift[2] and shift[1] == shift[3]:
                faults[-1] += f" (moved {microns(shift[0])} {microns(shift[1])} um)"
    if faults:
        return False, "; ".join(faults)
    return True, pin_text(found)


def check(args):
    reference = read_reference(args.reference)
    items = []

    def item(passed, label, text):
        items.append((passed, label))
        print(f"{'PASS' if passed else 'FAIL'} {label}: {text}")

    lef_path = args.lef
    report_path = args.report
    if args.move_pin:
        pin, dx, dy = args.move_pin
        lef_path = moved_lef(args.lef, pin, Decimal(dx), Decimal(dy), args.work)
        print(f"checking a copy of {args.lef} with PIN {pin} moved by {dx} {dy} um: {lef_path}")
    if args.shift_arrival:
        clock, corner, late = args.shift_arrival
        if clock not in CLOCKS or corner not in CORNERS:
            raise CheckError(f"--shift-arrival takes a clock of {' '.join(CLOCKS)} and a corner of {' '.join(CORNERS)}")
        report_path = shifted_report(args.report, clock, corner, float(late), args.work)
        print(f"checking a copy of {args.report} with the {clock} {corner} arrival {late} ns later: {report_path}")

    try:
        lef = Lef(lef_path)
    except CheckError as error:
        lef = None
        item(False, "lef", str(error))
    if lef is not None:
        size = " x ".join(microns(value) for value in lef.size)
        origin = " ".join(microns(value) for value in lef.origin)
        wanted = (reference["macro"], reference["size"], reference["origin"])
        expected = f"{reference['macro']} {' x '.join(microns(value) for value in reference['size'])} um at " \
                   f"{' '.join(microns(value) for value in reference['origin'])}"
        passed = (lef.macro, lef.size, lef.origin) == wanted
        item(passed, "outline", f"{lef.macro} {size} um at {origin}" + ("" if passed else f", expected {expected}"))
        for name, pin in reference["pins"].items():
            passed, text = compare_pin(name, pin, lef.pins.get(name))
            item(passed, f"pin {name}", text)
        extra = [name for name in lef.pins if name not in reference["pins"]]
        for name in extra:
            item(False, f"pin {name}", f"not in release 1.1, {pin_text(lef.pins[name])}")
        if not extra:
            item(True, "extra pins", f"none beyond the {len(reference['pins'])} of release 1.1")

    try:
        report = read_report(report_path)
    except CheckError as error:
        report = None
        item(False, "report", str(error))
    if report is not None:
        for clock in CLOCKS:
            for corner in CORNERS:
                wanted = reference["arrivals"][(clock, corner)]
                value, error = arrival(report, clock, corner)
                label = f"arrival {clock} {corner}"
                if error:
                    item(False, label, f"{error} in {report_path}, release 1.1 {wanted:.3f} ns")
                    continue
                # rounded to a femtosecond, so that a difference of exactly the tolerance is not failed by float error
                difference = round(value - wanted, 6)
                item(abs(difference) <= TOLERANCE, label, f"{value:.3f} ns, release 1.1 {wanted:.3f} ns, "
                     f"difference {difference:+.3f} ns (at most {TOLERANCE})")

    verdict = report.get("verdict") if report is not None else None
    print(f"inputs: {lef_path}, {report_path} (sign-off {verdict}), reference {args.reference}")
    failed = [label for passed, label in items if not passed]
    if failed:
        raise CheckError(f"{len(failed)} of {len(items)} items failed, first {failed[0]}")


def main():
    args = arguments()
    try:
        if args.write:
            write_reference(args)
            return
        check(args)
    except CheckError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)
    print(f"PASS {NAME}")


if __name__ == "__main__":
    main()
