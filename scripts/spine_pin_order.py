#!/usr/bin/env python3
"""Spine pin order of the bank partition, written from its LEF abstract."""

import argparse
import os
import re
import sys
import tempfile
import textwrap
from collections import Counter, namedtuple

SIGNAL_USES = ("SIGNAL", "CLOCK", "ANALOG", "SCAN", "TIEOFF", "RESET")
SUPPLY_USES = ("POWER", "GROUND")
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')

Shape = namedtuple("Shape", "layer x1 y1 x2 y2")
Pin = namedtuple("Pin", "name direction use shapes line")


class LefError(Exception):
    def __init__(self, line, message):
        super().__init__(message)
        self.line = line


class Tokens:
    """LEF words with their line numbers, comments dropped."""

    def __init__(self, path):
        self.words = []
        with open(path) as lef:
            for number, text in enumerate(lef, 1):
                text = text.split("#", 1)[0]
                self.words.extend((word, number) for word in TOKEN.findall(text))
        self.position = 0

    def line(self):
        if self.position < len(self.words):
            return self.words[self.position][1]
        return self.words[-1][1] if self.words else 0

    def next(self):
        if self.position >= len(self.words):
            raise LefError(self.line(), "file ends inside a statement")
        word = self.words[self.position][0]
        self.position += 1
        return word

    def peek(self):
        if self.position >= len(self.words):
            return None
        return self.words[self.position][0]

    def statement(self):
        """Words up to the next semicolon."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect(self, expected):
        line = self.line()
        word = self.next()
        if word != expected:
            raise LefError(line, f"expected {expected}, found {word}")


class Abstract:
    def __init__(self):
        self.database = None
        self.bus_open, self.bus_close = "[", "]"
        self.macro = None
        self.size = None
        self.pins = []


def units_of(value, database, line):
    """A LEF coordinate in database units, which it must fall on."""
    try:
        scaled = float(value) * database
    except ValueError:
        raise LefError(line, f"{value} is not a number")
    units = round(scaled)
    if abs(scaled - units) > 1e-6:
        raise LefError(line, f"{value} is off the database grid of 1/{database} um")
    return units


def read_rect(tokens, abstract, layer, line):
    words = tokens.statement()
    if len(words) != 4:
        raise LefError(line, f"RECT {' '.join(words)} is not four coordinates")
    x1, y1, x2, y2 = (units_of(word, abstract.database, line) for word in words)
    if x1 > x2 or y1 > y2:
        x1, x2 = min(x1, x2), max(x1, x2)
        y1, y2 = min(y1, y2), max(y1, y2)
    if layer is None:
        raise LefError(line, "RECT before any LAYER")
    return Shape(layer, x1, y1, x2, y2)


def read_geometry(tokens, abstract, what):
    """LAYER and RECT statements up to END. Any other shape stops the run."""
    shapes = []
    layer = None
    while True:
        line = tokens.line()
        word = tokens.next()
        if word == "END":
            return shapes
        if word == "LAYER":
            words = tokens.statement()
            if len(words) != 1:
                raise LefError(line, f"LAYER {' '.join(words)} has options this script does not read")
            layer = words[0]
        elif word == "RECT":
            shapes.append(read_rect(tokens, abstract, layer, line))
        else:
            raise LefError(line, f"{what}: unknown shape {word}")


def read_pin(tokens, abstract, name, line):
    direction = "INPUT"
    use = "SIGNAL"
    shapes = []
    while True:
        statement_line = tokens.line()
        word = tokens.next()
        if word == "END":
            tokens.expect(name)
            return Pin(name, direction, use, shapes, line)
        if word == "DIRECTION":
            direction = " ".join(tokens.statement())
        elif word == "USE":
            use = " ".join(tokens.statement())
        elif word == "SHAPE" or word.startswith("ANTENNA"):
            tokens.statement()
        elif word == "PORT":
            shapes.extend(read_geometry(tokens, abstract, f"pin {name}"))
        else:
            raise LefError(statement_line, f"pin {name}: unknown statement {word}")


def read_macro(tokens, abstract, name):
    while True:
        line = tokens.line()
        word = tokens.next()
        if word == "END":
            tokens.expect(name)
            return
        if word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            tokens.statement()
        elif word == "ORIGIN":
            origin = tokens.statement()
            if [units_of(value, abstract.database, line) for value in origin] != [0, 0]:
                raise LefError(line, f"ORIGIN {' '.join(origin)} is not 0 0")
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                raise LefError(line, f"SIZE {' '.join(words)} is not W BY H")
            abstract.size = (units_of(words[0], abstract.database, line),
                             units_of(words[2], abstract.database, line))
        elif word == "PIN":
            pin_name = tokens.next()
            abstract.pins.append(read_pin(tokens, abstract, pin_name, line))
        elif word == "OBS":
            read_geometry(tokens, abstract, "obstructions")
        else:
            raise LefError(line, f"macro {name}: unknown statement {word}")


def read_lef(path):
    tokens = Tokens(path)
    abstract = Abstract()
    while tokens.peek() is not None:
        line = tokens.line()
        word = tokens.next()
        if word in ("VERSION", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        elif word == "BUSBITCHARS":
            chars = tokens.statement()
            if len(chars) != 1 or len(chars[0]) != 4:
                raise LefError(line, f"BUSBITCHARS {' '.join(chars)} not understood")
            abstract.bus_open, abstract.bus_close = chars[0][1], chars[0][2]
        elif word == "UNITS":
            while True:
                unit_line = tokens.line()
                unit = tokens.next()
                if unit == "END":
                    tokens.expect("UNITS")
                    break
                words = tokens.statement()
                if unit != "DATABASE" or len(words) != 2 or words[0] != "MICRONS":
                    raise LefError(unit_line, f"unit {unit} {' '.join(words)} not understood")
                if not words[1].isdigit() or int(words[1]) == 0:
                    raise LefError(unit_line, f"database unit {words[1]} not understood")
                abstract.database = int(words[1])
        elif word == "MACRO":
            name = tokens.next()
            if abstract.macro is not None:
                raise LefError(line, f"second macro {name}, expected the partition alone")
            if abstract.database is None:
                raise LefError(line, "MACRO before UNITS DATABASE MICRONS")
            abstract.macro = name
            read_macro(tokens, abstract, name)
        elif word == "END":
            tokens.expect("LIBRARY")
        else:
            raise LefError(line, f"unknown statement {word}")
    if abstract.macro is None:
        raise LefError(tokens.line(), "no MACRO")
    if abstract.size is None:
        raise LefError(tokens.line(), f"macro {abstract.macro} has no SIZE")
    return abstract


# Spine edge and supply straps
def spine_pins(abstract):
    """Signal pins on the west edge, south to north. A pin elsewhere stops the run."""
    width, height = abstract.size
    placed = []
    for pin in abstract.pins:
        if pin.use in SUPPLY_USES:
            continue
        if pin.use not in SIGNAL_USES:
            raise LefError(pin.line, f"pin {pin.name}: unknown use {pin.use}")
        if len(pin.shapes) != 1:
            raise LefError(pin.line, f"pin {pin.name} has {len(pin.shapes)} shapes, expected one rectangle")
        shape = pin.shapes[0]
        if shape.x1 != 0 or shape.x2 > width or shape.y1 < 0 or shape.y2 > height:
            raise LefError(pin.line, f"pin {pin.name} is off the spine edge: "
                           f"x {shape.x1 / abstract.database} to {shape.x2 / abstract.database}, "
                           f"y {shape.y1 / abstract.database} to {shape.y2 / abstract.database}")
        placed.append(pin)
    if not placed:
        raise LefError(0, "no signal pins")
    placed.sort(key=lambda pin: (pin.shapes[0].y1 + pin.shapes[0].y2, pin.name))

    # Two pins on one layer must not share a stretch of the edge.
    for lower, upper in zip(placed, placed[1:]):
        if lower.shapes[0].layer == upper.shapes[0].layer and upper.shapes[0].y1 < lower.shapes[0].y2:
            raise LefError(upper.line, f"pins {lower.name} and {upper.name} overlap on the spine edge")
    return placed


def supply_shapes(abstract, pin):
    """Straps across the partition and the ends of supply shapes at its edges.

    Any other shape of a supply pin, apart from the stubs inside a strap,
    stops the run."""
    width, height = abstract.size
    straps = {(shape.layer, shape.x1, shape.x2) for shape in pin.shapes if shape.y1 <= 0 and shape.y2 >= height}
    groups = {}
    for shape in pin.shapes:
        if (shape.layer, shape.x1, shape.x2) in straps:
            groups.setdefault((shape.layer, "straps across the partition, x"), set()).add(
                (shape.x1 + shape.x2, shape.x2 - shape.x1))
        elif any(shape.layer == layer and x1 <= shape.x1 and shape.x2 <= x2 for layer, x1, x2 in straps):
            continue
        elif shape.x1 == 0:
            groups.setdefault((shape.layer, "ends on the spine edge, y"), set()).add(
                (shape.y1 + shape.y2, shape.y2 - shape.y1))
        elif shape.x2 == width:
            groups.setdefault((shape.layer, "ends on the far edge, y"), set()).add(
                (shape.y1 + shape.y2, shape.y2 - shape.y1))
        elif shape.y1 <= 0 or shape.y2 >= height:
            groups.setdefault((shape.layer, "ends on the south and north edges, x"), set()).add(
                (shape.x1 + shape.x2, shape.x2 - shape.x1))
        else:
            raise LefError(pin.line, f"supply pin {pin.name}: unknown shape on {shape.layer} at "
                           f"x {shape.x1 / abstract.database}, y {shape.y1 / abstract.database}")
    if not groups:
        raise LefError(pin.line, f"supply pin {pin.name} has no shape")
    return groups


# Rows of the table
def split_bus(abstract, name):
    match = re.fullmatch(rf"(.+){re.escape(abstract.bus_open)}(\d+){re.escape(abstract.bus_close)}", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def microns(value, database):
    """Half database units, printed to the grid with at least three decimals."""
    text = f"{value / (2 * database):.4f}"
    return text[:-1] if text.endswith("0") else text


def pitch_text(steps, database):
    distinct = sorted(set(steps))
    if not distinct:
        return ""
    if len(distinct) == 1:
        return microns(distinct[0], database)
    if len(distinct) == 2:
        return f"{microns(distinct[0], database)} or {microns(distinct[1], database)}"
    return f"{microns(distinct[0], database)} to {microns(distinct[-1], database)}"


def pin_rows(abstract, pins):
    """Runs of consecutive bits of one bus, contiguous on the edge and in bit order."""
    runs = []
    for pin in pins:
        base, bit = split_bus(abstract, pin.name)
        shape = pin.shapes[0]
        centre = shape.y1 + shape.y2
        key = (base, pin.direction, shape.layer)
        if runs and bit is not None and runs[-1]["key"] == key and runs[-1]["bits"][-1] is not None:
            run = runs[-1]
            step = bit - run["bits"][-1]
            if abs(step) == 1 and (len(run["bits"]) == 1 or step == run["bits"][-1] - run["bits"][-2]):
                run["bits"].append(bit)
                run["centres"].append(centre)
                continue
        runs.append({"key": key, "bits": [bit], "centres": [centre]})

    rows = []
    for run in runs:
        base, direction, layer = run["key"]
        bits = run["bits"]
        if bits[0] is None:
            bit_text = ""
        elif len(bits) == 1:
            bit_text = str(bits[0])
        else:
            bit_text = f"{bits[0]} to {bits[-1]}"
        centres = run["centres"]
        steps = [upper - lower for lower, upper in zip(centres, centres[1:])]
        rows.append([f"``{base}``", bit_text, direction.lower(), layer,
                     microns(centres[0], abstract.database), microns(centres[-1], abstract.database),
                     pitch_text(steps, abstract.database), str(len(bits))])
    return rows


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return lines


# Document
def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def supply_pitch(steps, database):
    """The usual step between ends, with the gaps where shapes are missing."""
    if not steps:
        return ""
    usual = Counter(steps).most_common(1)[0][0]
    gaps = sorted(step for step in steps if step != usual)
    if not gaps:
        return microns(usual, database)
    if len(gaps) == 1:
        return f"{microns(usual, database)}, one gap of {microns(gaps[0], database)}"
    return f"{microns(usual, database)}, {len(gaps)} gaps up to {microns(gaps[-1], database)}"


def document(abstract, pins, lef_name, run):
    database = abstract.database
    width, height = abstract.size
    outline = f"{microns(2 * width, database)} x {microns(2 * height, database)} um"
    source = f"``{lef_name}``" + (f" of run ``{run}``" if run else "")

    layers = " and ".join(sorted({pin.shapes[0].layer for pin in pins}))
    sizes = sorted({(shape.x2 - shape.x1, shape.y2 - shape.y1) for shape in (pin.shapes[0] for pin in pins)})
    if len(sizes) == 1:
        shape_text = (f"a {microns(2 * sizes[0][0], database)} x {microns(2 * sizes[0][1], database)} um "
                      f"rectangle on {layers}")
    else:
        shape_text = f"a rectangle on {layers}"

    lines = [
        ".. Generated by scripts/spine_pin_order.py (make pin-order) from the partition's",
        ".. abstract. Change the layout or the script and generate it again, not this file.",
        "",
        "Spine pin order of the bank partition",
        "=====================================",
        "",
    ]
    lines += paragraph(
        f"The partition ``{abstract.macro}`` has {len(pins)} signal pins, all on its spine edge. "
        f"This table gives them from south to north as read from {source}. "
        f"The outline is {outline}. Every signal pin is {shape_text} that starts at the spine edge, "
        "which is the west edge (x = 0) in the partition's own frame.")
    lines += paragraph(
        "An offset is the y of a pin's centre in that frame, with the origin at the south-west corner "
        "of the outline as placed R0. A copy placed MY, the west partition of each pair, is mirrored "
        f"about its vertical axis. Its spine edge becomes the east edge (x = {microns(2 * width, database)} um "
        "in the outline) and every y is kept, so both partitions of a pair show the same order and the "
        "same offsets from south to north, and each pin faces its twin across the spine.")
    lines += paragraph(
        "Pairs 2 to 4 are flipped north-south: the east partition is placed MX and the west one R180. "
        f"There a pin stands at {microns(2 * height, database)} um less its offset above the partition's "
        "origin, so the order along the spine is reversed and the return lane, events and clock pin lie at "
        "the south end of the pair. The floorplan moves these pairs 24 nm south, which puts the pins, 12 nm "
        "plus a multiple of 48 nm from the origin, back on the top's M4 tracks.")
    lines += paragraph(
        "Consecutive bits of a bus share a row where they follow one another on the edge in bit order. "
        "The pitch is the distance between the centres of neighbouring pins of the row. Where it takes "
        "two values, the pins sit on the tracks of their layer at an uneven spread, and the exact offset "
        "of every bit is in the abstract.")
    lines += list_table(["port", "bits", "dir", "layer", "first (um)", "last (um)", "pitch (um)", "pins"],
                        pin_rows(abstract, pins), [22, 12, 8, 8, 12, 12, 16, 8])

    supplies = [pin for pin in abstract.pins if pin.use in SUPPLY_USES]
    if supplies:
        rows = []
        for pin in supplies:
            for (layer, kind), found in sorted(supply_shapes(abstract, pin).items()):
                centres = sorted(centre for centre, _ in found)
                spans = sorted({span for _, span in found})
                steps = [upper - lower for lower, upper in zip(centres, centres[1:])]
                rows.append([f"``{pin.name}``", layer, kind, str(len(centres)),
                             " or ".join(microns(2 * span, database) for span in spans),
                             microns(centres[0], database), microns(centres[-1], database),
                             supply_pitch(steps, database)])
        lines += ["", "Supply pins", "-----------", ""]
        lines += paragraph(
            "The supply pins are straps that run the full height of the partition, given by the x of "
            "their centres, and the ends of supply shapes at its edges, given by their y on the east and "
            "west edges and by their x on the south and north edges. A span is the width of a strap or of "
            f"an end across its own run. In a copy placed MY an x becomes {microns(2 * width, database)} um "
            "less x, and the spine edge and the far edge change places.")
        lines += list_table(["pin", "layer", "shapes", "count", "span (um)", "first (um)", "last (um)",
                             "pitch (um)"], rows, [8, 8, 24, 8, 10, 12, 12, 18])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default="build/bank/abstract/trm_bank.lef", help="the partition's abstract")
    parser.add_argument("--run", default="", help="run that wrote the abstract, named in the table")
    parser.add_argument("--out", help="reStructuredText file to write, or standard output")
    args = parser.parse_args()

    try:
        abstract = read_lef(args.lef)
        pins = spine_pins(abstract)
        text = document(abstract, pins, args.lef, args.run)
    except OSError as error:
        print(f"spine_pin_order: {error}", file=sys.stderr)
        return 1
    except LefError as error:
        print(f"spine_pin_order: {args.lef}:{error.line}: {error}", file=sys.stderr)
        return 1

    if not args.out:
        sys.stdout.write(text)
        return 0

    # The table is replaced only once the whole abstract has been read.
    folder = os.path.dirname(os.path.abspath(args.out))
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False, suffix=".tmp") as partial:
        partial.write(text)
    os.chmod(partial.name, 0o644)
    os.replace(partial.name, args.out)
    print(f"spine_pin_order: {len(pins)} signal pins from {args.lef} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
