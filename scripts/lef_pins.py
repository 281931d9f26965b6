#!/usr/bin/env python3
"""Outline and pins of a block's abstract (LEF) as sorted text, and the comparison of two such lists."""
import argparse
import collections
import pathlib
import re
import subprocess
import sys

# Statements that are read over and not compared
IGNORED_MACRO = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"}
IGNORED_PIN = {"PROPERTY", "TAPERRULE"}
LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}


class LefError(Exception):
    pass


class Tokens:
    """The words of a LEF file without comments, with ';' as a word of its own."""

    def __init__(self, text, name):
        self.name = name
        self.words = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                self.words.append((word, number))
        self.position = 0

    def peek(self):
        return self.words[self.position][0] if self.position < len(self.words) else None

    def next(self):
        if self.position >= len(self.words):
            raise LefError(f"{self.name}: ends inside a statement")
        word = self.words[self.position][0]
        self.position += 1
        return word

    def line(self):
        index = min(self.position, len(self.words) - 1)
        return self.words[index][1] if self.words else 0

    def statement(self):
        """The words up to the next ';', which is consumed."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect(self, wanted):
        word = self.next()
        if word != wanted:
            raise LefError(f"{self.name}:{self.line()}: {wanted} expected, {word} found")

    def fail(self, text):
        raise LefError(f"{self.name}:{self.line()}: {text}")


def dbu(text, scale, tokens):
    try:
        value = float(text)
    except ValueError:
        tokens.fail(f"number expected, {text} found")
    return round(value * scale)


def read_lef(text, name, macro_name=None):
    """The one macro of a LEF (or the one named), with its coordinates in database units."""
    tokens = Tokens(text, name)
    scale = 1000
    macros = []
    while tokens.peek() is not None:
        word = tokens.next()
        if word in LIBRARY_STATEMENTS:
            tokens.statement()
        elif word == "UNITS":
            while tokens.peek() != "END":
                units = tokens.statement()
                if units[:2] == ["DATABASE", "MICRONS"]:
                    scale = int(units[2])
            tokens.next()
            tokens.expect("UNITS")
        elif word == "MACRO":
            macros.append(read_macro(tokens, scale))
        elif word == "END":
            tokens.expect("LIBRARY")
        else:
            tokens.fail(f"statement {word} is not read by this script")
    if macro_name is not None:
        macros = [macro for macro in macros if macro["macro"] == macro_name]
    if len(macros) != 1:
        raise LefError(f"{name}: {len(macros)} macros{' named ' + macro_name if macro_name else ''}, one expected")
    macro = macros[0]
    macro["digits"] = len(str(scale)) - 1
    if macro["size"] is None:
        raise LefError(f"{name}: macro {macro['macro']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{name}: macro {macro['macro']} has no PIN")
    return macro


def read_macro(tokens, scale):
    name = tokens.next()
    macro = {"macro": name, "size": None, "origin": (0, 0), "pins": {}}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.expect(name)
            return macro
        if word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.fail("SIZE w BY h expected")
            macro["size"] = (dbu(words[0], scale, tokens), dbu(words[2], scale, tokens))
        elif word == "ORIGIN":
            words = tokens.statement()
            if len(words) != 2:
                tokens.fail("ORIGIN x y expected")
            macro["origin"] = (dbu(words[0], scale, tokens), dbu(words[1], scale, tokens))
        elif word == "PIN":
            pin = read_pin(tokens, scale)
            if pin["name"] in macro["pins"]:
                tokens.fail(f"pin {pin['name']} given twice")
            macro["pins"][pin["name"]] = pin
        elif word == "OBS":
            while tokens.peek() != "END":
                tokens.statement()
            tokens.next()
        elif word in IGNORED_MACRO:
            tokens.statement()
        else:
            tokens.fail(f"macro statement {word} is not read by this script")


def read_pin(tokens, scale):
    name = tokens.next()
    pin = {"name": name, "direction": "-", "use": "-", "shape": "-", "shapes": []}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.expect(name)
            return pin
        if word in ("DIRECTION", "USE", "SHAPE"):
            pin[word.lower()] = " ".join(tokens.statement())
        elif word == "PORT":
            pin["shapes"].extend(read_port(tokens, scale))
        elif word.startswith("ANTENNA") or word in IGNORED_PIN:
            tokens.statement()
        else:
            tokens.fail(f"pin statement {word} of {name} is not read by this script")


def read_port(tokens, scale):
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0]
            continue
        if word == "CLASS":
            continue
        if layer is None:
            tokens.fail(f"{word} before any LAYER")
        if words[:1] == ["MASK"]:
            layer = f"{layer}:mask{words[1]}"
            words = words[2:]
        if word == "RECT":
            if len(words) != 4:
                tokens.fail("RECT with four coordinates expected")
            x1, y1, x2, y2 = (dbu(value, scale, tokens) for value in words)
            shapes.append(("rect", layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word == "POLYGON":
            if len(words) < 6 or len(words) % 2:
                tokens.fail("POLYGON with three or more points expected")
            shapes.append(("polygon", layer, tuple(dbu(value, scale, tokens) for value in words)))
        else:
            tokens.fail(f"port statement {word} is not read by this script")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def microns(value, digits):
    return f"{value / 10 ** digits:.{digits}f}"


def lines_of(macro):
    digits = macro["digits"]
    width, height = macro["size"]
    x, y = macro["origin"]
    lines = [f"macro {macro['macro']}", f"size {microns(width, digits)} {microns(height, digits)}",
             f"origin {microns(x, digits)} {microns(y, digits)}"]
    for name in sorted(macro["pins"], key=natural):
        pin = macro["pins"][name]
        lines.append(f"pin {name} direction {pin['direction']} use {pin['use']} shape {pin['shape']}")
        for kind, layer, points in sorted(pin["shapes"]):
            lines.append(f"{kind} {name} {layer} {' '.join(microns(value, digits) for value in points)}")
    return lines


def read_reference(path):
    """The lines of a reference list, without its comments; a line of an unknown kind is an error."""
    lines = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        counts = {"macro": 2, "size": 3, "origin": 3, "pin": 8, "rect": 7,
                  "polygon": len(words) if len(words) >= 9 and len(words) % 2 else 0}
        if len(words) != counts.get(words[0]):
            raise LefError(f"{path}:{number}: line not understood: {line}")
        try:
            canonical(line)
        except ValueError:
            raise LefError(f"{path}:{number}: coordinates not understood: {line}") from None
        lines.append(line)
    for kind in ("macro", "size", "origin", "pin"):
        if not any(line.split()[0] == kind for line in lines):
            raise LefError(f"{path}: no {kind} line")
    pins = [line.split()[1] for line in lines if line.startswith("pin ")]
    if len(pins) != len(set(pins)):
        raise LefError(f"{path}: a pin is listed twice")
    for line in lines:
        if line.startswith(("rect ", "polygon ")) and line.split()[1] not in pins:
            raise LefError(f"{path}: shape of a pin without a pin line: {line}")
    return lines


def canonical(line):
    """A line with its coordinates at a fixed number of digits, so that lists of other units compare."""
    words = line.split()
    if words[0] in ("size", "origin", "rect", "polygon"):
        first = 1 if words[0] in ("size", "origin") else 3
        words[first:] = [f"{float(word):.4f}" for word in words[first:]]
    return " ".join(words)


def group(lines):
    """Size, macro name, pin lines and the shapes of each pin, as counts of equal lines."""
    pins = {}
    shapes = collections.defaultdict(collections.Counter)
    other = {}
    for line in lines:
        line = canonical(line)
        words = line.split()
        if words[0] == "pin":
            pins[words[1]] = line
        elif words[0] in ("rect", "polygon"):
            shapes[words[1]][line] += 1
        else:
            other[words[0]] = line
    return other, pins, shapes


def compare(built, reference, cell=None):
    """The differences between two lists, as lines of text. With cell, the built macro must have that
    name, which may differ from the reference's (a level that hands the same layout off under its own
    name); the rest must be equal."""
    built_other, built_pins, built_shapes = group(built)
    reference_other, reference_pins, reference_shapes = group(reference)
    differences = []
    keys = ("macro", "size", "origin")
    if cell is not None:
        keys = ("size", "origin")
        built_name = built_other.get("macro", "macro none").split(maxsplit=1)[1]
        if built_name != cell:
            differences.append(f"macro {built_name} where the level's cell is {cell}")
    for key in keys:
        built_line = built_other.get(key, key + " none")
        reference_line = reference_other.get(key, key + " none")
        if built_line != reference_line:
            differences.append(f"{key} {built_line.split(maxsplit=1)[1]} where the reference has "
                               f"{reference_line.split(maxsplit=1)[1]}")
    for name in sorted(set(reference_pins) - set(built_pins), key=natural):
        differences.append(f"missing pin {name}: {reference_pins[name]}")
    for name in sorted(set(built_pins) - set(reference_pins), key=natural):
        differences.append(f"extra pin {name}: {built_pins[name]}")
    for name in sorted(set(built_pins) & set(reference_pins), key=natural):
        if built_pins[name] != reference_pins[name]:
            differences.append(f"pin {name}: {built_pins[name]} where the reference has {reference_pins[name]}")
        missing = reference_shapes[name] - built_shapes[name]
        extra = built_shapes[name] - reference_shapes[name]
        for line in sorted(missing.elements()):
            differences.append(f"pin {name} lacks the shape {line}")
        for line in sorted(extra.elements()):
            differences.append(f"pin {name} has another shape {line}")
    return differences


def read_source(path, commit):
    if commit is None:
        return pathlib.Path(path).read_text()
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise LefError(f"git show {commit}:{path}: {result.stderr.strip()}")
    return result.stdout


def extract(args):
    text = read_source(args.lef, args.commit)
    macro = read_lef(text, args.lef, args.macro)
    source = f"{args.label} ({args.lef} at commit {args.commit})" if args.commit else f"{args.label or args.lef}"
    command = ["python3", "scripts/lef_pins.py", "extract", args.lef]
    if args.commit:
        command += ["--commit", args.commit]
    if args.label:
        command += ["--label", f'"{args.label}"']
    if args.out:
        command += ["--out", str(args.out)]
    header = [f"# Generated by scripts/lef_pins.py from {source}; do not edit.",
              f"# {' '.join(command)}"]
    text = "\n".join(header + lines_of(macro)) + "\n"
    if args.out:
        args.out.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


def compare_command(args):
    try:
        built = lines_of(read_lef(pathlib.Path(args.lef).read_text(), args.lef, args.macro))
        reference = read_reference(args.reference)
    except (LefError, OSError) as error:
        print(f"FAIL input: {error}")
        print(f"lef-compare: FAIL, {args.lef} could not be compared with {args.reference}")
        return 1
    differences = compare(built, reference, args.cell)
    for line in differences:
        print(f"FAIL {line}")
    pins = sum(line.startswith("pin ") for line in reference)
    shapes = sum(line.startswith(("rect ", "polygon ")) for line in reference)
    size = next(line for line in reference if line.startswith("size ")).split()[1:]
    if differences:
        count = f"{len(differences)} difference{'s' if len(differences) > 1 else ''}"
        print(f"lef-compare: FAIL, {count} between {args.lef} and {args.reference}")
        return 1
    print(f"lef-compare: pass, {args.lef} has the size {size[0]} x {size[1]} um and the {pins} pins with "
          f"{shapes} shapes of {args.reference}")
    return 0


def spoil(args):
    """A copy of a LEF with one fault, for the check's own test."""
    text = pathlib.Path(args.lef).read_text()
    if args.size:
        text, count = re.subn(r"(\n\s*SIZE\s+)([\d.]+)", lambda match: f"{match.group(1)}{float(match.group(2)) + 0.054:g}",
                              text, count=1)
    elif args.move_pin:
        pattern = rf"(\n\s*PIN {re.escape(args.move_pin)}\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)"
        text, count = re.subn(pattern, lambda match: f"{match.group(1)}{match.group(2)} {float(match.group(3)) + 0.048:g} "
                              f"{match.group(4)} {float(match.group(5)) + 0.048:g}", text, count=1, flags=re.S)
    else:
        pattern = rf"\n\s*PIN {re.escape(args.drop_pin)}\n.*?\n\s*END {re.escape(args.drop_pin)}(?=\n)"
        text, count = re.subn(pattern, "", text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"{args.lef}: nothing changed")
    pathlib.Path(args.out).write_text(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("extract", help="write the sorted list of one LEF")
    command.add_argument("lef")
    command.add_argument("--commit", help="read the LEF from this commit of the repository")
    command.add_argument("--label", help="what the LEF is, for the header")
    command.add_argument("--macro")
    command.add_argument("--out", type=pathlib.Path)
    command = commands.add_parser("compare", help="compare a LEF with a list; exit 1 on any difference")
    command.add_argument("lef")
    command.add_argument("--reference", type=pathlib.Path, required=True)
    command.add_argument("--macro")
    command.add_argument("--cell", help="the name that the built macro must have, where it may differ from the reference's")
    command = commands.add_parser("spoil", help="write a copy of a LEF with one fault")
    command.add_argument("lef")
    command.add_argument("out")
    fault = command.add_mutually_exclusive_group(required=True)
    fault.add_argument("--size", action="store_true", help="widen the outline by one cell pitch")
    fault.add_argument("--move-pin", help="move the first shape of this pin north by a track")
    fault.add_argument("--drop-pin", help="leave this pin out")
    args = parser.parse_args()
    try:
        return {"extract": extract, "compare": compare_command, "spoil": spoil}[args.command](args)
    except LefError as error:
        print(f"FAIL input: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
