#!/usr/bin/env python3
"""Slew and timing budget of the top's spine buses at the slow corner.

Usage: spine_budget.py [--arrangement 1.1|release] [--release-def DEF --release-slew RPT]
                       [--platform DIR] [--bank-lef LEF] [--bank-lib LIB] [--repeater-tcl TCL]

Wire R and C come from the kit's extraction rules, cut resistance from its
RC script, drive and slew from its SS Liberty, pin limits from the
partition's SS timing model. With the release layout's DEF and sign-off slew
report the model is first checked against that layout. The script exits 1
when a class or a run has no margin, and on any input that it cannot read.
"""
import argparse
import gzip
import math
import os
import re
import sys
from collections import Counter, defaultdict


def fail(message):
    sys.exit(f"spine_budget: {message}")


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Kit wire and cut resistance

def layer_rc(rules_path, tech_lef_path, layer):
    """R (ohm/um) and C (fF/um) of a minimum wire between two neighbours at minimum space, one layer above and below."""
    lef = read_text(tech_lef_path)
    block = re.search(rf"\nLAYER {layer}\n(.*?)\nEND {layer}\n", lef, re.S)
    if not block:
        fail(f"{tech_lef_path}: no layer {layer}")
    pitch = float(re.search(r"\n\s*PITCH ([\d.]+) ;", block.group(1)).group(1))
    width = float(re.search(r"\n\s*WIDTH ([\d.]+) ;", block.group(1)).group(1))
    spacing = pitch - width
    number = int(layer[1:])
    rules = read_text(rules_path).splitlines()

    def table(title):
        for index, line in enumerate(rules):
            if line.strip() == title:
                header = rules[index + 1].split()
                if header[:2] != ["DIST", "count"]:
                    fail(f"{rules_path}:{index + 2}: not understood: {rules[index + 1]}")
                rows = []
                for offset in range(int(header[2])):
                    fields = rules[index + 2 + offset].split()
                    try:
                        rows.append([float(value) for value in fields])
                    except ValueError:
                        fail(f"{rules_path}:{index + 3 + offset}: not understood: {rules[index + 2 + offset]}")
                    if len(fields) != 4:
                        fail(f"{rules_path}:{index + 3 + offset}: not understood: {rules[index + 2 + offset]}")
                return rows
        fail(f"{rules_path}: no table '{title}'")

    resistance = table(f"Metal {number} RESOVER 0")[0][3] * 1000.0
    rows = table(f"Metal {number} OVER {number - 1} UNDER {number + 1}")
    lower = max((row for row in rows if row[0] <= spacing), key=lambda row: row[0])
    upper = min((row for row in rows if row[0] >= spacing), key=lambda row: row[0])
    share = 0.0 if upper[0] == lower[0] else (spacing - lower[0]) / (upper[0] - lower[0])
    coupling = lower[1] + share * (upper[1] - lower[1])
    ground = lower[2] + share * (upper[2] - lower[2])
    return {"r": resistance, "c": (2.0 * coupling + ground) * 1000.0, "pitch": pitch, "width": width}


def cut_resistance(setrc_path):
    cuts = {}
    for number, line in enumerate(read_text(setrc_path).splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        found = re.match(r"set_layer_rc -via (V\d) -resistance ([-\d.Ee+]+)$", text)
        if found:
            cuts[found.group(1)] = float(found.group(2)) * 1000.0
        elif not re.match(r"set_(layer|wire)_rc -", text):
            fail(f"{setrc_path}:{number}: not understood: {text}")
    return cuts


# Liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def liberty_group(text, start):
    """Parses the group that starts at text[start] ('name (args) {'), returns (group, end)."""
    tokens = []
    position = start
    depth = 0
    root = None
    stack = []
    pending = []
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found or found.end() == position:
            if text[position:].strip() == "":
                break
            fail(f"liberty: not understood at '{text[position:position + 40]}'")
        position = found.end()
        if found.group(1) or found.group(4):
            continue
        token = found.group(2) or found.group(3) or found.group(5)
        if token == "{":
            head = pending
            name = head[0] if head else ""
            args = [item.strip('"') for item in head[2:-1] if item != ","] if "(" in head else []
            group = {"type": name, "args": args, "attrs": {}, "complex": {}, "groups": []}
            if stack:
                stack[-1]["groups"].append(group)
            else:
                root = group
            stack.append(group)
            pending = []
            depth += 1
        elif token == "}":
            stack.pop()
            pending = []
            depth -= 1
            if depth == 0:
                return root, position
        elif token == ";":
            if len(pending) >= 3 and pending[1] == ":":
                stack[-1]["attrs"][pending[0]] = " ".join(pending[2:]).strip('"')
            elif len(pending) >= 3 and pending[1] == "(":
                values = [item.strip('"') for item in pending[2:-1] if item != ","]
                stack[-1]["complex"][pending[0]] = values
            elif pending:
                fail(f"liberty: statement not understood: {' '.join(pending)[:80]}")
            pending = []
        else:
            pending.append(token)
    fail("liberty: group not closed")


def liberty_cell(text, name, path):
    found = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
    if not found:
        fail(f"{path}: no cell {name}")
    group, _ = liberty_group(text, found.start())
    return group


def numbers(values):
    joined = ",".join(values).replace("\\", "")
    return [float(item) for item in re.split(r"[,\s]+", joined.replace('"', " ").strip()) if item]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group["args"][0] if group["args"] else "", {})
        index_1 = group["complex"].get("index_1") or template.get("index_1")
        index_2 = group["complex"].get("index_2") or template.get("index_2")
        self.variables = [template.get("variable_1", "input_net_transition"), template.get("variable_2")]
        self.index_1 = numbers(index_1) if index_1 else [0.0]
        self.index_2 = numbers(index_2) if index_2 else None
        values = numbers(group["complex"]["values"])
        width = len(self.index_2) if self.index_2 else 1
        if len(values) != len(self.index_1) * width and not (width > 1 and len(values) == width):
            fail(f"liberty: table of {len(values)} values does not match its indices")
        if len(values) == width and len(self.index_1) * width != width:
            self.index_1 = [0.0]
        self.values = [values[row * width:(row + 1) * width] for row in range(len(values) // width)]

    @staticmethod
    def _span(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])

    def __call__(self, slew, load):
        first, second = (slew, load)
        if self.variables[0] == "total_output_net_capacitance":
            first, second = load, slew
        i0, i1, a = self._span(self.index_1, first)
        if self.index_2 is None:
            row = [line[0] for line in self.values]
            return row[i0] + a * (row[i1] - row[i0])
        j0, j1, b = self._span(self.index_2, second)
        low = self.values[i0][j0] + b * (self.values[i0][j1] - self.values[i0][j0])
        high = self.values[i1][j0] + b * (self.values[i1][j1] - self.values[i1][j0])
        return low + a * (high - low)


def templates_of(text):
    templates = {}
    for found in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        body = found.group(2)
        entry = {}
        for key in ("variable_1", "variable_2"):
            item = re.search(rf"{key}\s*:\s*(\w+)\s*;", body)
            if item:
                entry[key] = item.group(1)
        for key in ("index_1", "index_2"):
            item = re.search(rf"{key}\s*\(\s*\"([^\"]*)\"\s*\)", body)
            if item:
                entry[key] = [item.group(1)]
        templates[found.group(1)] = entry
    return templates


class Arc:
    """Late delay and output slew of one arc, the worse of rise and fall (ps, fF)."""

    def __init__(self, timing, templates):
        tables = {group["type"]: Table(group, templates) for group in timing["groups"]}
        missing = [name for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition") if name not in tables]
        if missing:
            fail(f"liberty: arc without {', '.join(missing)}")
        self.tables = tables

    def delay(self, slew, load):
        return max(self.tables["cell_rise"](slew, load), self.tables["cell_fall"](slew, load))

    def slew(self, slew, load):
        return max(self.tables["rise_transition"](slew, load), self.tables["fall_transition"](slew, load))


class Cell:
    def __init__(self, group, templates):
        self.name = group["args"][0]
        self.pins = {}
        self.arcs = {}
        self.checks = {}
        members = []
        for item in group["groups"]:
            members += item["groups"] if item["type"] == "bus" else [item]
        for pin in members:
            if pin["type"] != "pin":
                continue
            name = pin["args"][0]
            self.pins[name] = pin["attrs"]
            for timing in pin["groups"]:
                if timing["type"] != "timing":
                    continue
                kind = timing["attrs"].get("timing_type", "combinational")
                related = timing["attrs"].get("related_pin", "")
                if kind in ("combinational", "rising_edge"):
                    # The early copy of an arc carries an sdf_cond in the partition's model; the late one is kept
                    if "sdf_cond" in timing["attrs"] and (name, related) in self.arcs:
                        continue
                    self.arcs[(name, related)] = Arc(timing, templates)
                elif kind == "setup_rising":
                    tables = [Table(group, templates) for group in timing["groups"]]
                    self.checks[name] = tables

    def capacitance(self, pin):
        return float(self.pins[pin]["capacitance"])

    def arc(self, output, related):
        if (output, related) not in self.arcs:
            fail(f"liberty: {self.name} has no arc {related} to {output}")
        return self.arcs[(output, related)]

    def setup(self, pin, slew, clock_slew=20.0):
        return max(table(clock_slew, slew) if table.index_2 else table(slew, 0) for table in self.checks[pin])


def kit_cells(platform, names):
    directory = os.path.join(platform, "lib", "NLDM")
    files = {
        "INVBUF": "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
        "SEQ": "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
        "SIMPLE": "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    }
    cells = {}
    for family, file_name in files.items():
        wanted = [name for name, kind in names.items() if kind == family]
        if not wanted:
            continue
        path = os.path.join(directory, file_name)
        text = read_text(path)
        templates = templates_of(text)
        for name in wanted:
            cells[name] = Cell(liberty_cell(text, name, path), templates)
    return cells


# Partition abstract

def bank_pins(lef_path, lib_path):
    lef = read_text(lef_path)
    macro = re.search(r"\nMACRO trm_bank\n(.*?)\nEND trm_bank\n", lef, re.S)
    if not macro:
        fail(f"{lef_path}: no macro trm_bank")
    size = re.search(r"\n\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1))
    if not size:
        fail(f"{lef_path}: no SIZE")
    pins = {}
    for found in re.finditer(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1(?=\n)", macro.group(1), re.S):
        name, body = found.group(1), "\n" + found.group(2)
        use = re.search(r"\n\s*USE (\w+) ;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\n\s*DIRECTION (\w+) ;", body)
        rects = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
        if not direction or not rects:
            fail(f"{lef_path}: pin {name} not understood")
        ys = [(float(rect[1]) + float(rect[3])) / 2.0 for rect in rects]
        pins[name.replace("\\", "")] = {"direction": direction.group(1), "offset": sum(ys) / len(ys)}
    text = read_text(lib_path)
    found = re.search(r"\bcell\s*\(\s*\"?trm_bank\"?\s*\)\s*\{", text)
    if not found:
        fail(f"{lib_path}: no cell trm_bank")
    cell = Cell(liberty_group(text, found.start())[0], templates_of(text))
    for name, entry in pins.items():
        if name not in cell.pins:
            fail(f"{lib_path}: no pin {name} of the abstract")
        entry["limit"] = float(cell.pins[name].get("max_transition", "320"))
        entry["capacitance"] = float(cell.pins[name].get("capacitance", "0"))
    clock = [group for group in liberty_cell(text, "trm_bank", lib_path)["groups"]
             if group["type"] == "pin" and group["args"][0] == "clk"][0]
    insertion = {}
    for timing in clock["groups"]:
        kind = timing["attrs"].get("timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            values = [numbers(group["complex"]["values"]) for group in timing["groups"]]
            insertion[kind] = max(Table(group, templates_of(text))(20.0, 0.0) for group in timing["groups"])
    if len(insertion) != 2:
        fail(f"{lib_path}: no clock tree paths on clk")
    return float(size.group(1)), float(size.group(2)), pins, cell, insertion


def port_group(name):
    base = re.sub(r"\[.*", "", name)
    if base.startswith("read"):
        return "read lanes"
    if base.startswith("write") and base != "write_done":
        return "write lanes"
    if base.startswith("inc_") and base not in ("inc_done", "inc_done_slot"):
        return "increment lane"
    if base.startswith("ret_"):
        return "return lane"
    if base in ("write_done", "retire_credit", "inc_done", "inc_done_slot", "done_valid", "done_slot", "retire_error"):
        return "events"
    return "other"


# Segment model

class Model:
    """A repeated spine segment: the driver's table at the segment's total load, and the wire's Elmore time to the
    far load, scaled by a slew factor fitted on the release layout."""

    def __init__(self, wires, cuts, repeater, slew_factor, detour):
        self.m6 = wires["M6"]
        self.m7 = wires["M7"]
        self.cut = cuts["V6"]
        self.repeater = repeater
        self.repeater_arc = repeater.arc("Y", "A")
        self.repeater_input = repeater.capacitance("A")
        self.slew_factor = slew_factor
        self.detour = detour

    def segment(self, trunk, far_stub, other_stubs=(), loads=(), far_load=None, driver=None, input_slew=60.0,
                routed=False, cut_count=2):
        """trunk on M7, stubs on M6 (um); loads in fF. Returns (delay to the far load, slew there, total C)."""
        stretch = 1.0 if routed else self.detour
        trunk *= stretch
        far_stub *= stretch
        other_stubs = [length * stretch for length in other_stubs]
        far_load = self.repeater_input if far_load is None else far_load
        pin_load = sum(loads) + far_load
        wire_c = self.m7["c"] * trunk + self.m6["c"] * (far_stub + sum(other_stubs))
        total = wire_c + pin_load
        arc = driver or self.repeater_arc
        drive_delay = arc.delay(input_slew, total)
        drive_slew = arc.slew(input_slew, total)
        stub_r = self.m6["r"] * far_stub + 2 * self.cut
        trunk_r = self.m7["r"] * trunk + cut_count * self.cut
        trunk_c = self.m7["c"] * trunk
        # Side stubs and loads are taken at the trunk's far end, which errs on the slow side
        elmore = trunk_r * (trunk_c / 2.0 + (wire_c - trunk_c) + pin_load) \
            + stub_r * (self.m6["c"] * far_stub / 2.0 + far_load)
        elmore *= 1e-3
        slew = math.hypot(drive_slew, self.slew_factor * elmore)
        return drive_delay + elmore, slew, total

    def tapped(self, trunk, taps, far_stub=0.0, far_load=None, input_slew=60.0, cut_count=10):
        """A trunk with pins along it: taps are (distance from the driver, stub, load). Returns the worst slew at a
        tap and at the far end, and the delay to the far end, with the taps' caps where they join the trunk."""
        trunk *= self.detour
        far_stub *= self.detour
        taps = [(place * self.detour, stub * self.detour, load) for place, stub, load in taps]
        far_load = self.repeater_input if far_load is None else far_load
        r7, c7, r6, c6 = self.m7["r"] * 1e-3, self.m7["c"], self.m6["r"] * 1e-3, self.m6["c"]
        branch = [(place, c6 * stub + load, stub, load) for place, stub, load in taps]
        far_c = c6 * far_stub + far_load
        total = c7 * trunk + sum(item[1] for item in branch) + far_c
        drive_slew = self.repeater_arc.slew(input_slew, total)
        drive_delay = self.repeater_arc.delay(input_slew, total)
        cut = cut_count * self.cut * 1e-3

        def along(point):
            time = r7 * c7 * (trunk * point - point * point / 2.0) + r7 * point * far_c
            time += sum(r7 * min(point, place) * cap for place, cap, _, _ in branch)
            return time + cut * total * point / max(trunk, 1e-9)

        results = []
        for place, cap, stub, load in branch:
            time = along(place) + r6 * stub * (c6 * stub / 2.0 + load) + 2 * self.cut * 1e-3 * cap
            results.append(math.hypot(drive_slew, self.slew_factor * time))
        far = along(trunk) + r6 * far_stub * (c6 * far_stub / 2.0 + far_load) + 2 * self.cut * 1e-3 * far_c
        return max(results, default=0.0), math.hypot(drive_slew, self.slew_factor * far), \
            drive_delay + math.log(2.0) * far


# Release layout

def read_def(path):
    """Components (master, x, y in um) and nets (connections, routed length per layer in um)."""
    components = {}
    nets = {}
    section = None
    net = None
    units = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                if found:
                    units = float(found.group(1))
                elif text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    die = (values[2] / units, values[3] / units)
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                if not text.startswith("- "):
                    if text.startswith("+") or text == ";":
                        continue
                    fail(f"{path}:{number}: not understood: {text[:80]}")
                fields = text.split()
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not found:
                    fail(f"{path}:{number}: component not placed: {text[:80]}")
                components[fields[1].replace("\\", "")] = (fields[2], int(found.group(1)) / units,
                                                           int(found.group(2)) / units, found.group(3))
                continue
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                net = {"pins": [], "length": Counter(), "cuts": Counter()}
                nets[name] = net
                head = text.split(" + ")[0]
                net["pins"] += [(inst.replace("\\", ""), pin) for inst, pin in
                                re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[len(name) + 2:])]
                continue
            if net is None:
                fail(f"{path}:{number}: not understood: {text[:80]}")
            if text.startswith("("):
                net["pins"] += [(inst.replace("\\", ""), pin) for inst, pin in
                                re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0])]
                continue
            found = re.match(r"(?:\+ ROUTED|NEW) (M\d+) (.*)$", text)
            if found:
                body = found.group(2)
                if "RECT" in body:
                    continue
                points = point.findall(body)
                if len(points) >= 2:
                    x0, y0 = int(points[0][0]), int(points[0][1])
                    x1 = x0 if points[1][0] == "*" else int(points[1][0])
                    y1 = y0 if points[1][1] == "*" else int(points[1][1])
                    net["length"][found.group(1)] += (abs(x1 - x0) + abs(y1 - y0)) / units
                tail = body.split(")")[-1].strip().rstrip(";").strip()
                if tail:
                    net["cuts"][tail] += 1
                continue
            if text.startswith("+ USE") or text.startswith("+ SOURCE") or text == ";":
                continue
            fail(f"{path}:{number}: not understood: {text[:80]}")
    if units is None or not components or not nets:
        fail(f"{path}: no units, components or nets")
    return die, components, nets


def release_stacks(path, low, high):
    """M7 positions of the supply via stacks up to M8 between two heights (um) of a layout's DEF."""
    units = None
    columns = set()
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if found:
                    units = float(found.group(1))
                continue
            if line.startswith("SPECIALNETS "):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            found = re.search(r"(?:NEW|ROUTED) M7 \d+ \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) [A-Za-z]\S*", line)
            if found and low <= int(found.group(2)) / units < high:
                columns.add(int(found.group(1)))
    if not columns:
        fail(f"{path}: no via stack on M7 between {low:.2f} and {high:.2f} um")
    return len(columns)


def read_slew_report(path):
    """Pins over their limit in the sign-off's max_slew report: pin -> (limit, slew) in ps."""
    over = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not text or text == "max slew" or text.startswith("---") or text.startswith("Pin "):
            continue
        found = re.match(r"(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$", text)
        if not found:
            fail(f"{path}:{number}: not understood: {text[:80]}")
        if found.group(5) == "VIOLATED":
            over[found.group(1)] = (float(found.group(2)) * 1000.0, float(found.group(3)) * 1000.0)
    return over


BUFFER_PREFIXES = ("BUF", "HB", "INV")


def release_classes(components, nets):
    """Spine segment nets of the release layout with the bus class that each belongs to."""
    driver_of = {}
    input_net = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            master = components.get(inst, ("PIN",))[0]
            if master == "trm_bank" or master == "PIN" or inst == "PIN":
                continue
            if pin in ("Y", "QN", "Q", "GCLK"):
                driver_of[name] = (inst, pin)
            elif master.startswith(BUFFER_PREFIXES) and pin == "A":
                input_net[inst] = name
    outputs = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if components.get(inst, ("",))[0] == "trm_bank" and port_group(pin) in ("return lane", "events"):
                driver_of[name] = (inst, pin)
                outputs[name] = pin

    def origin(name):
        for _ in range(40):
            if name not in driver_of:
                return None, None
            inst, pin = driver_of[name]
            master = components[inst][0]
            if master.startswith(BUFFER_PREFIXES) and inst in input_net:
                name = input_net[inst]
                continue
            return inst, pin
        return None, None

    loads_of = defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if driver_of.get(name) != (inst, pin):
                loads_of[name].append((inst, pin))

    def far_ends(name, depth=0):
        ends = []
        for inst, pin in loads_of[name]:
            master = components.get(inst, ("PIN",))[0]
            if master.startswith(BUFFER_PREFIXES) and depth < 40:
                onward = [net for net, driver in ((n, driver_of.get(n)) for n in output_nets.get(inst, ()))
                          if driver and driver[0] == inst]
                for net in onward:
                    ends += far_ends(net, depth + 1)
            else:
                ends.append((inst, pin))
        return ends

    output_nets = defaultdict(list)
    for name, (inst, pin) in driver_of.items():
        output_nets[inst].append(name)

    classes = {}
    for name, net in nets.items():
        spine_cells = [inst for inst, _ in net["pins"] if inst.startswith("spine_")]
        bank_pins = [pin for inst, pin in net["pins"] if components.get(inst, ("",))[0] == "trm_bank"]
        if not spine_cells and not bank_pins:
            continue
        if net["length"]["M6"] + net["length"]["M7"] < 20.0:
            continue
        if any(port_group(pin) == "other" for pin in bank_pins):
            continue
        source, pin = origin(name)
        if source is None:
            continue
        ends = far_ends(name)
        groups = {port_group(end_pin) for inst, end_pin in ends if components.get(inst, ("",))[0] == "trm_bank"}
        if source.startswith("u_bank"):
            kind = port_group(pin)
        elif source.startswith(("u_south_request_station", "u_mid_request_station")):
            kind = "read lanes" if ("read lanes" in groups or re.search(r"read_valid|\.line_q|\.tag_q", source)) \
                else "write, retire and increment lanes"
        elif source.startswith("u_mid_return_station"):
            kind = "mid station lanes and events to the south end"
        elif any(inst.startswith("u_mid_request_station") and re.search(r"read_valid|\.line_q|\.tag_q", inst)
                 for inst, _ in ends):
            kind = "read copy to the mid station"
        elif any(inst.startswith("u_mid_request_station") for inst, _ in ends):
            kind = "write, retire and increment lanes"
        else:
            kind = "other"
        classes[name] = kind
    return classes, driver_of


def driver_cells(platform, masters):
    """Liberty cells of the given buffer and flop masters, from the kit's SS files of every threshold voltage."""
    directory = os.path.join(platform, "lib", "NLDM")
    cells = {}
    families = defaultdict(list)
    for master in masters:
        found = re.match(r".*_ASAP7_75t_(R|L|SL)$", master)
        if not found:
            continue
        vt = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[found.group(1)]
        family = "SEQ" if master.startswith(("SDF", "DFF")) else "INVBUF"
        families[(family, vt)].append(master)
    for (family, vt), names in families.items():
        pattern = re.compile(rf"asap7sc7p5t_{family}_{vt}_SS_nldm_\d+\.lib(\.gz)?$")
        files = sorted(name for name in os.listdir(directory) if pattern.match(name))
        if not files:
            fail(f"{directory}: no {family} {vt} SS Liberty")
        path = os.path.join(directory, files[0])
        text = read_text(path)
        templates = templates_of(text)
        for name in names:
            cells[name] = Cell(liberty_cell(text, name, path), templates)
    return cells


def calibrate(model, platform, bank, def_path, slew_path):
    """Predicts the slew of every spine segment of the release layout from its routed M6 and M7 and its driver's
    table, and compares the misses with the sign-off's report, by class."""
    die, components, nets = read_def(def_path)
    over = read_slew_report(slew_path)
    classes, driver_of = release_classes(components, nets)
    masters = {components[driver_of[name][0]][0] for name in classes}
    masters |= {components[inst][0] for name in classes for inst, _ in nets[name]["pins"]
                if inst in components and components[inst][0].startswith(BUFFER_PREFIXES)}
    cells = driver_cells(platform, masters)
    width, height, pins, bank_cell, insertion = bank
    load_net = {}
    for name in classes:
        for inst, pin in nets[name]["pins"]:
            if driver_of.get(name) != (inst, pin):
                load_net[f"{inst}/{pin}"] = name
    measured = defaultdict(list)
    unplaced = 0
    for pin, (limit, slew) in over.items():
        if pin in load_net:
            measured[load_net[pin]].append((slew, limit, pin))
        else:
            unplaced += 1

    rows = defaultdict(lambda: Counter())
    worst = defaultdict(lambda: [0.0, 0.0, ""])
    errors = defaultdict(list)
    for name, kind in classes.items():
        net = nets[name]
        inst, out_pin = driver_of[name]
        master = components[inst][0]
        if master == "trm_bank":
            arc = bank_cell.arc(out_pin, "clk")
            input_slew = 20.0
        elif master in cells and master.startswith(("SDF", "DFF")):
            arc = cells[master].arc("QN", "CLK")
            input_slew = 20.0
        elif master in cells:
            arc = cells[master].arc("Y", "A")
            input_slew = 60.0
        else:
            arc = None
            input_slew = 60.0
            rows[kind]["driver modelled as the repeater"] += 1
        loads = []
        limit = 320.0
        for load_inst, load_pin in net["pins"]:
            if (load_inst, load_pin) == (inst, out_pin):
                continue
            load_master = components.get(load_inst, ("PIN",))[0]
            if load_master == "trm_bank":
                loads.append(pins[load_pin]["capacitance"])
                limit = min(limit, pins[load_pin]["limit"])
            elif load_master in cells:
                loads.append(cells[load_master].capacitance(load_pin))
            else:
                loads.append(0.6)
        other = sum(length for layer, length in net["length"].items() if layer not in ("M6", "M7"))
        delay, slew, total = model.segment(net["length"]["M7"] + other, net["length"]["M6"], loads=loads[1:],
                                           far_load=loads[0] if loads else 0.6, driver=arc, input_slew=input_slew,
                                           routed=True, cut_count=net["cuts"]["VIA67"])
        predicted = slew > limit
        actual = name in measured
        rows[kind]["segments"] += 1
        rows[kind]["predicted over"] += predicted
        rows[kind]["measured over"] += actual
        rows[kind]["both"] += predicted and actual
        rows[kind]["pins over"] += len(measured.get(name, ()))
        if actual:
            top = max(measured[name])
            errors[kind].append(slew - top[0])
            if top[0] > worst[kind][0]:
                worst[kind][0:2] = [top[0], slew]
                worst[kind][2] = top[2]
    return rows, worst, errors, unplaced, len(over), classes, nets, components, measured, driver_of


# Arrangements

class Floorplan:
    """Heights along the strip (um). Pairs in `flipped` are placed MX and R180, so their pin offsets count from their
    north edge."""

    def __init__(self, bank, south, spine, channel, flipped):
        self.width, self.height, self.pins = bank[0], bank[1], bank[2]
        self.south = south
        self.spine = spine
        self.channel = channel
        self.pitch = self.height + channel
        self.flipped = flipped
        self.groups = defaultdict(list)
        for name, entry in self.pins.items():
            self.groups[port_group(name)].append(entry["offset"])

    def base(self, pair):
        return self.south + self.pitch * (pair - 1)

    def middle(self, pair):
        return self.base(pair) + self.height / 2.0

    def channel_centre(self, number):
        return self.base(number) + self.height + self.channel / 2.0

    def band_centre(self):
        return self.south - self.channel / 2.0

    def span(self, pair, group):
        offsets = self.groups[group]
        if pair in self.flipped:
            return self.base(pair) + self.height - max(offsets), self.base(pair) + self.height - min(offsets)
        return self.base(pair) + min(offsets), self.base(pair) + max(offsets)


def buses(plan, arrangement):
    """Bus groups: (class, count, south end, north end, pairs with pins, band kind). Heights in um."""
    south_logic = plan.south / 2.0
    station = plan.channel_centre(2)
    request = len(plan.groups["write lanes"]) + len(plan.groups["increment lane"])
    read = len(plan.groups["read lanes"])
    ret = len(plan.groups["return lane"])
    events = len(plan.groups["events"])
    lanes = 4 * (1 + 6 + 128)
    groups = [
        ("write, retire and increment lanes, south station", request, south_logic, station, (1, 2), "pins"),
        ("read lanes, south station", read, south_logic, max(plan.span(2, "read lanes")), (1, 2), "spine"),
        ("read copy to the mid station", read, south_logic, station, (), "pass"),
        ("write, retire and increment lanes, mid station", request, station,
         max(max(plan.span(4, "write lanes")), max(plan.span(4, "increment lane"))), (3, 4), "pins"),
        ("read lanes, mid station", read, station, max(plan.span(4, "read lanes")), (3, 4), "spine"),
    ]
    if arrangement == "release":
        for pair in (1, 2, 3, 4):
            low, high = plan.span(pair, "return lane")
            target = south_logic if pair <= 2 else station
            groups.append((f"return lanes and events, pair {pair}", 2 * (ret + events), min(target, low),
                           max(target, high), (pair,), "pins"))
        groups.append(("mid station lanes and events to the south end", lanes + 4 * events, south_logic, station,
                       (), "pass"))
    else:
        near = plan.channel_centre(1)
        for pair in (1, 2, 3, 4):
            low, high = plan.span(pair, "return lane")
            target = near if pair <= 2 else station
            groups.append((f"return lanes and events, pair {pair}", 2 * (ret + events), min(target, low),
                           max(target, high), (), "pass"))
        groups.append(("merged lanes, channel 1 to the south end", lanes, south_logic, near, (), "pass"))
        groups.append(("mid station lanes to the merge", lanes, near, station, (), "pass"))
        groups.append(("events of banks 0 to 3 to the south end", 4 * events, south_logic, near, (), "pass"))
        groups.append(("events of banks 4 to 7 to the south end", 4 * events, south_logic, station, (), "pass"))
    return groups


def track_plan(plan, groups, wires, stacks_pair, stacks_channel, die_width, usable):
    """M7 tracks at the middle of each pair and in each channel, and the band of each class from the spine edge."""
    pitch = wires["M7"]["pitch"]
    total = int(die_width / pitch)
    spine_tracks = int(plan.spine / pitch)
    places = [(f"pair {pair} middle", plan.middle(pair), pair) for pair in (1, 2, 3, 4)]
    places += [(f"channel {number}", plan.channel_centre(number), None) for number in (1, 2, 3)]
    places.insert(0, ("south band", plan.band_centre(), None))
    rows = []
    for place, height, pair in places:
        crossing = [(name, count, pins, kind) for name, count, low, high, pins, kind in groups if low < height < high]
        stacks = stacks_pair if pair else stacks_channel
        left = total - stacks[0] - stacks[1]
        on_spine = [(name, count) for name, count, pins, kind in crossing if kind == "spine"]
        spine_left = spine_tracks - stacks[1]
        spine_used = sum(count for _, count in on_spine)
        # Buses with pins in this pair go next to the spine, the rest outside them, half on each side
        inner = [(name, count) for name, count, pins, kind in crossing if kind == "pins" and pair in pins]
        outer = [(name, count) for name, count, pins, kind in crossing
                 if kind != "spine" and not (kind == "pins" and pair in pins)]
        side_tracks_per_um = (1.0 / pitch) * (1.0 - stacks[0] / (total - spine_tracks))
        bands = []
        reach = 0.0
        if spine_used > spine_left * usable:
            overflow = spine_used - int(spine_left * usable)
            inner.insert(0, ("read lanes beyond the spine's tracks", overflow))
        for name, count in on_spine:
            bands.append((name, count, -plan.spine / 2.0, plan.spine / 2.0))
        for name, count in inner + outer:
            width = count / 2.0 / usable / side_tracks_per_um
            bands.append((name, count, reach, reach + width))
            reach += width
        need = sum(count for _, count, _, _ in crossing)
        rows.append({"place": place, "height": height, "crossing": need, "left": left,
                     "usable": int(left * usable), "bands": bands, "reach": reach, "inner": inner,
                     "spine": (spine_used, spine_left)})
    return rows


def supply_stacks(lef_path, grid_path, plan, die_width):
    """M7 tracks that the supply stacks take over a pair (partitions, spine) and across a channel."""
    lef = read_text(lef_path)
    # Every M5 column of the supply pins counts, the short VSS pins at the partition's ends included, because the
    # top's M8 row at the partition's end stacks onto them as well as onto the full-height straps
    columns = set()
    for net in ("VDD", "VSS"):
        block = re.search(rf"\n\s*PIN {net}\n(.*?)\n\s*END {net}\n", lef, re.S)
        if not block:
            fail(f"{lef_path}: no supply pin {net}")
        for rect in re.findall(r"LAYER M5 ;(.*?)(?:LAYER|END)", block.group(1), re.S):
            for box in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rect):
                columns.add(round((float(box[0]) + float(box[2])) / 2.0, 3))
    grid = read_text(grid_path)
    found = re.search(r"-layer M5 -width ([\d.]+) -spacing ([\d.]+) -pitch ([\d.]+) -offset ([\d.]+)", grid)
    if not found or not columns:
        fail(f"{grid_path} or {lef_path}: M5 straps not found")
    width, spacing, pitch, offset = (float(value) for value in found.groups())
    xs = []
    x = offset
    while x < die_width:
        xs += [x, x + width + spacing]
        x += pitch
    west = plan.width
    spine = [x for x in xs if west < x < west + plan.spine]
    return (2 * len(columns), len(spine)), (len([x for x in xs if x < die_width]), 0)


def row_stub(plan, rows, place, name):
    """Stub from the outer edge of a class's band to the pin of the farther partition of the pair (um)."""
    row = [row for row in rows if row["place"] == place][0]
    for band_name, count, low, high in row["bands"]:
        if band_name == name:
            return (plan.spine / 2.0 + high) if low < 0 else high + plan.spine
    return 0.0


def segments(plan, model, rows, arrangement, station_reach, south_reach):
    """The longest segment of each class: (class, segment, trunk, taps, far stub, far load, tap limit, far limit).
    A tap is (distance along the trunk, stub, load) for the two partition pins of a pair."""
    limit_of = defaultdict(lambda: 320.0)
    cap_of = defaultdict(float)
    for name, entry in plan.pins.items():
        group = port_group(name)
        limit_of[group] = min(limit_of[group], entry["limit"])
        cap_of[group] = max(cap_of[group], entry["capacitance"])
    band = plan.band_centre()
    ch = [band] + [plan.channel_centre(number) for number in (1, 2, 3)]
    out = []

    def pair_taps(distance, stub, group):
        return [(distance, stub - plan.spine, group), (distance, stub, group)]

    request = "write, retire and increment lanes, south station"
    mid_request = "write, retire and increment lanes, mid station"
    # A spine repeater at the pins of each pair: the segment into it ends at the spine, and the pins of both
    # partitions are loads of its output, a few micrometres away
    near = plan.spine / 2.0 + 1.0
    for name, pair, start, stop in ((request, 1, ch[0], ch[1]), (request, 2, ch[1], ch[2]),
                                    (mid_request, 3, ch[2], ch[3]), (mid_request, 4, ch[3], None)):
        stub = row_stub(plan, rows, f"pair {pair} middle", name) - plan.spine
        low, high = plan.span(pair, "write lanes")
        if pair == 4:
            high = max(high, max(plan.span(4, "increment lane")))
        into = max(abs(low - start), abs(high - start))
        out.append((name, f"{'band' if pair == 1 else 'channel ' + str(pair - 1)} to the spine repeater at the "
                    f"farthest pins of pair {pair}", into, [], stub, None, None, 320.0))
        onward = max(abs(stop - low), abs(stop - high)) + stub if stop is not None else 0.0
        out.append((name, f"spine repeater to the pins of pair {pair}" + (f" and on to channel {pair}" if stop
                    else ""), onward, [(0.0, near, "write lanes"), (0.0, near, "write lanes")], 0.0,
                    None if stop else 0.0, "write lanes", 320.0))
    read_south = "read lanes, south station"
    read_mid = "read lanes, mid station"
    low1, high1 = plan.span(1, "read lanes")
    low2, high2 = plan.span(2, "read lanes")
    low3, high3 = plan.span(3, "read lanes")
    low4, high4 = plan.span(4, "read lanes")
    if arrangement == "release":
        out.append((read_south, "band to channel 1, pins of pair 1 on it", ch[1] - ch[0],
                    pair_taps(high1 - ch[0], row_stub(plan, rows, "pair 1 middle", read_south), "read lanes"),
                    0.0, None, "read lanes", 320.0))
        out.append((read_south, "channel 1 to the pins of pair 2", high2 - ch[1],
                    pair_taps(high2 - ch[1], row_stub(plan, rows, "pair 2 middle", read_south), "read lanes"),
                    0.0, 0.0, "read lanes", 320.0))
        out.append((read_mid, "channel 2 to channel 3, pins of pair 3 on it", ch[3] - ch[2],
                    pair_taps(high3 - ch[2], row_stub(plan, rows, "pair 3 middle", read_mid), "read lanes"),
                    0.0, None, "read lanes", 320.0))
        out.append((read_mid, "channel 3 to the pins of pair 4", high4 - ch[3],
                    pair_taps(high4 - ch[3], row_stub(plan, rows, "pair 4 middle", read_mid), "read lanes"),
                    0.0, 0.0, "read lanes", 320.0))
    else:
        # Read lanes on the tracks over the spine, with a spine repeater at the read pins of pairs 2, 3 and 4
        out.append((read_south, "band to channel 1, pins of pair 1 beside the band", ch[1] - ch[0],
                    [(high1 - ch[0], near, "read lanes"), (high1 - ch[0], near, "read lanes")], 0.0, None,
                    "read lanes", 320.0))
        out.append((read_south, "channel 1 to the spine repeater at the read pins of pair 2", high2 - ch[1], [],
                    near, None, None, 320.0))
        out.append((read_mid, "channel 2 to the spine repeater at the read pins of pair 3", high3 - ch[2], [],
                    near, None, None, 320.0))
        # A lane's spine repeater stands at that lane's own pins, which lie at the same height in pairs 3 and 4,
        # so the two repeaters are a pair pitch apart and the one at pair 4 drives its pins in place
        out.append((read_mid, "spine repeater at pair 3 to the one at pair 4", high4 - high3,
                    [(0.0, near, "read lanes"), (0.0, near, "read lanes")], near, None, "read lanes", 320.0))
        out.append((read_mid, "spine repeater to the read pins of pair 4", 0.0,
                    [(0.0, near, "read lanes"), (0.0, near, "read lanes")], 0.0, 0.0, "read lanes", 320.0))
    out.append(("read copy to the mid station", "channel to channel", plan.pitch, [], 0.0, None, None, 320.0))
    for pair in (1, 2, 3, 4):
        low, high = plan.span(pair, "return lane")
        name = f"return lanes and events, pair {pair}"
        if arrangement == "release":
            stop = {1: ch[0], 2: ch[1], 3: ch[2], 4: ch[3]}[pair]
            stub = row_stub(plan, rows, f"pair {pair} middle", name)
            out.append((name, "pin launch to the next stop", high - stop, [], stub, None, None, 320.0))
            continue
        if pair == 4:
            out.append((name, "pin launch to the channel-3 repeater", max(abs(high - ch[3]), abs(low - ch[3])), [],
                        0.0, None, None, 320.0))
            stub = row_stub(plan, rows, "pair 3 middle", name) - plan.spine
            out.append((name, "channel 3 to the mid station's north end (spine, middle of pair 3)",
                        ch[3] - plan.middle(3), [], stub, 2.0, None, 320.0))
        else:
            station = ch[1] if pair <= 2 else ch[2]
            out.append((name, "pin launch to its station", max(abs(high - station), abs(low - station)), [],
                        station_reach, 2.0, None, 320.0))
    if arrangement == "release":
        out.append(("mid station lanes and events to the south end", "channel to channel", plan.pitch, [], 0.0,
                    None, None, 320.0))
        out.append(("mid station lanes and events to the south end", "band to the port output registers",
                    band - south_reach[1], [], south_reach[0], 2.0, None, 320.0))
    else:
        out.append(("mid station lanes to the merge", "channel 2 to the OR in channel 1", ch[2] - ch[1], [],
                    station_reach, 2.0, None, 320.0))
        out.append(("merged lanes, channel 1 to the south end", "channel 1 to the band", ch[1] - band, [], 0.0,
                    None, None, 320.0))
        out.append(("merged lanes, channel 1 to the south end", "band to the port output registers",
                    band - south_reach[1], [], south_reach[0], 2.0, None, 320.0))
        out.append(("events of banks 4 to 7 to the south end", "channel to channel", plan.pitch, [], 0.0, None,
                    None, 320.0))
    return out


def chain(model, parts, first_slew):
    """Delay of repeated segments in a row, each driven by the repeater with the slew that the one before left.
    A part is (trunk, taps, far stub, far load)."""
    total = 0.0
    slew = first_slew
    worst = 0.0
    for trunk, taps, far_stub, far_load in parts:
        tap_slew, slew, delay = model.tapped(trunk, taps, far_stub, far_load, input_slew=slew)
        total += delay
        worst = max(worst, slew, tap_slew)
    return total, slew, worst


def runs(plan, model, flop, gate, bank_cell, insertion, rows, arrangement, station_reach, south_reach, anchors):
    """Register-to-register runs on the spine at SS: (run, cycles, top's share, partition's share, slack, slew, from).
    Into or out of a partition the clock term is the clock-arrival bound between a station and the partition's
    mean; between two top registers it is the OCV of the clock paths that they do not share."""
    period, uncertainty, derate = 1000.0, 30.0, 0.05
    mean = (insertion["min_clock_tree_path"] + insertion["max_clock_tree_path"]) / 2.0
    clock_to_q = flop.arc("QN", "CLK").delay(20.0, 4.0)
    setup = flop.setup("D", 60.0)
    band = plan.band_centre()
    ch = [band] + [plan.channel_centre(number) for number in (1, 2, 3)]
    cap_of = defaultdict(float)
    for name, entry in plan.pins.items():
        cap_of[port_group(name)] = max(cap_of[port_group(name)], entry["capacitance"])
    out = []

    def partition_input(group, slew):
        return max(bank_cell.setup(name, slew) for name, entry in plan.pins.items()
                   if port_group(name) == group and entry["direction"] == "INPUT") + mean

    def partition_output(group, load):
        return max(bank_cell.arc(name, "clk").delay(20.0, load) for name, entry in plan.pins.items()
                   if port_group(name) == group and entry["direction"] == "OUTPUT") - mean

    def taps(distance, stub, group):
        return [(distance, max(stub - plan.spine, 0.0), cap_of[group]), (distance, stub, cap_of[group])]

    def into_partition(label, parts, group):
        wire, slew, worst = chain(model, parts, 40.0)
        top = (clock_to_q + wire) * (1 + derate) + anchors["skew"]
        side = partition_input(group, slew)
        out.append((label, "2 to 3", top, side, period - uncertainty - top - side, worst, "model"))

    launch = (band - south_reach[1], [], south_reach[0], None)
    near = plan.spine / 2.0 + 1.0
    request = "write, retire and increment lanes, south station"
    mid_request = "write, retire and increment lanes, mid station"

    def through_pair(name, pair, start, stop, group):
        """Parts from a stop to the spine repeater at a pair's pins and on to the next stop (or to the pins)."""
        low, high = plan.span(pair, group)
        if pair == 4 and group == "write lanes":
            high = max(high, max(plan.span(4, "increment lane")))
        stub = row_stub(plan, rows, f"pair {pair} middle", name) - plan.spine
        if group == "read lanes":
            stub = near
        parts = [(max(abs(low - start), abs(high - start)), [], stub, None)]
        pins = [(0.0, near, cap_of[group]), (0.0, near, cap_of[group])]
        if stop is None:
            parts.append((0.0, pins, 0.0, 0.0))
        else:
            parts.append((max(abs(stop - low), abs(stop - high)) + stub, pins, 0.0, None))
        return parts

    if arrangement == "release":
        stub1 = row_stub(plan, rows, "pair 1 middle", request)
        stub2 = row_stub(plan, rows, "pair 2 middle", request)
        low2, high2 = plan.span(2, "write lanes")
        into_partition("south station to the farthest write pin of pair 2",
                       [launch, (ch[1] - band, taps(plan.span(1, "write lanes")[1] - band, stub1, "write lanes"),
                                 0.0, None), (high2 - ch[1], taps(high2 - ch[1], stub2, "write lanes"), 0.0, 0.0)],
                       "write lanes")
    else:
        into_partition("south station to the farthest write pin of pair 2",
                       [launch] + through_pair(request, 1, band, ch[1], "write lanes")
                       + through_pair(request, 2, ch[1], None, "write lanes"), "write lanes")
        into_partition("mid station to the farthest write pin of pair 4",
                       through_pair(mid_request, 3, ch[2], ch[3], "write lanes")
                       + through_pair(mid_request, 4, ch[3], None, "write lanes"), "write lanes")
        low1, high1 = plan.span(1, "read lanes")
        into_partition("south station to the farthest read pin of pair 2",
                       [launch, (ch[1] - band, [(high1 - band, near, cap_of["read lanes"])] * 2, 0.0, None)]
                       + through_pair("read lanes, south station", 2, ch[1], None, "read lanes"), "read lanes")
        high3 = plan.span(3, "read lanes")[1]
        high4 = plan.span(4, "read lanes")[1]
        into_partition("mid station to the farthest read pin of pair 4",
                       [(high3 - ch[2], [], near, None),
                        (high4 - high3, [(0.0, near, cap_of["read lanes"])] * 2, near, None),
                        (0.0, [(0.0, near, cap_of["read lanes"])] * 2, 0.0, 0.0)], "read lanes")

    # Partition outputs into their station: the partition's own side, the wire, the sort and the setup
    for pair in (1, 2, 3, 4):
        low, high = plan.span(pair, "return lane")
        if arrangement == "release":
            stops = {1: [band], 2: [ch[1], band], 3: [ch[2]], 4: [ch[3], ch[2]]}[pair]
        else:
            stops = {1: [ch[1]], 2: [ch[1]], 3: [ch[2]], 4: [ch[3], plan.middle(3)]}[pair]
        position = high if stops[0] < low else low
        parts = []
        for index, stop in enumerate(stops):
            last = index == len(stops) - 1
            reach = station_reach
            if arrangement != "release" and pair == 4:
                reach = row_stub(plan, rows, "pair 3 middle", f"return lanes and events, pair 4") - plan.spine
            parts.append((abs(position - stop), [], reach if last else 0.0, 2.0 if last else None))
            position = stop
        wire, slew, worst = chain(model, parts, 40.0)
        side = partition_output("return lane", model.repeater_input)
        top = (wire + anchors["sort"]) * (1 + derate) + setup + anchors["skew"]
        out.append((f"pair {pair} return lane to its station", "6 to 7", top, side, period - uncertainty - side - top,
                    worst, "model, sort from the release"))

    # Stations to the port output registers in the south end. The release sign-off gives the mid station's run
    # whole, with the response merge's own logic, which the model leaves out; the model gives what differs.
    gate_delay = gate.arc("Y", "A").delay(60.0, 4.0) if arrangement != "release" else 0.0
    landing = (band - south_reach[1], [], south_reach[0], 2.0)
    mid_wire, slew, mid_worst = chain(model, [(ch[2] - ch[1], [], station_reach, None), (ch[1] - band, [], 0.0, None),
                                              landing], 40.0)
    mid_slack = anchors["mid_to_output"] - gate_delay * (1 + derate)
    out.append(("mid station through channel 1 to the port output registers", "7 to 8", None, None, mid_slack,
                mid_worst, "release sign-off less the OR"))
    if arrangement != "release":
        near_wire, slew, near_worst = chain(model, [(ch[1] - band, [], station_reach, None), landing], 40.0)
        out.append(("near station through the OR to the port output registers", "7 to 8", None, None,
                    mid_slack + (mid_wire - near_wire) * (1 + derate), near_worst,
                    "the same, one segment shorter (model)"))
    out.append(("mid station events to the credits and fence logic", "7 to 8", None, None, anchors["mid_to_events"],
                None, "release sign-off, path unchanged"))
    out.append(("port fronts to the mid station", "1 to 2", None, None, anchors["front_to_mid"], None,
                "release sign-off, path unchanged"))
    out.append(("south station to the mid station", "2 to 3", None, None, anchors["south_to_mid"], None,
                "release sign-off, path unchanged"))
    return out


def release_anchors(path):
    """Least setup slack at SS of the release sign-off between groups of registers whose paths stay as they are."""
    least = defaultdict(lambda: float("inf"))
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) < 7:
            fail(f"{path}:{number}: not understood: {line[:80]}")
        start = fields[6].split(".")[0].split("/")[0]
        end = fields[5].split(".")[0].split("/")[0]
        least[(start, end)] = min(least[(start, end)], float(fields[4]) * 1000.0)
    pick = lambda starts, ends: min(value for (start, end), value in least.items()
                                    if start.startswith(starts) and end.startswith(ends))
    try:
        return {
            "front_to_mid": pick("u_port", "u_mid_request_station"),
            "south_to_mid": pick("u_south_request_station", "u_mid_request_station"),
            "mid_to_output": pick("u_mid_return_station", "u_response_merge"),
            "mid_to_events": pick("u_mid_return_station", ("u_control", "u_credits")),
        }
    except ValueError:
        fail(f"{path}: no slack between the station groups")


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    for line in [header] + rows:
        print("  " + "  ".join(str(item).rjust(width) if index else str(item).ljust(width)
                              for index, (item, width) in enumerate(zip(line, widths))))


def main():
    parser = argparse.ArgumentParser(description="Spine budget at SS")
    parser.add_argument("--arrangement", choices=("1.1", "release"), default="1.1")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--bank-lef", default="build/bank/abstract/trm_bank.lef")
    parser.add_argument("--bank-lib", default="build/bank/abstract/trm_bank_ss.lib")
    parser.add_argument("--repeater-tcl", default="flow/top/spine_repeaters.tcl")
    parser.add_argument("--grid-tcl", default="flow/top/power_grid.tcl")
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--release-slew", required=True)
    parser.add_argument("--release-slack", required=True)
    parser.add_argument("--south-end", type=float, default=69.12)
    parser.add_argument("--usable", type=float, default=0.70)
    parser.add_argument("--detour", type=float, default=1.15)
    args = parser.parse_args()

    platform = args.platform
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    wires = {layer: layer_rc(os.path.join(platform, "rcx_patterns.rules"), tech_lef, layer) for layer in ("M6", "M7")}
    cuts = cut_resistance(os.path.join(platform, "setRC.tcl"))
    found = re.search(r"\nset repeater_master (\S+)\n", read_text(args.repeater_tcl))
    if not found:
        fail(f"{args.repeater_tcl}: no repeater_master")
    repeater_name = found.group(1)
    cells = kit_cells(platform, {repeater_name: "INVBUF", "SDFHx2_ASAP7_75t_R": "SEQ", "OR2x2_ASAP7_75t_R": "SIMPLE"})
    # Repeaters on the long register-to-register runs are placed one size up, in the low threshold voltage, as the
    # release layout's timing repair left the critical ones
    fast_name = "BUFx16f_ASAP7_75t_L"
    fast = driver_cells(platform, [fast_name])[fast_name]
    bank = bank_pins(args.bank_lef, args.bank_lib)
    model = Model(wires, cuts, cells[repeater_name], math.log(9.0), args.detour)

    print(f"spine_budget: arrangement {args.arrangement}, SS, repeater {repeater_name}")
    table("Wire and repeater (kit)", ["item", "value"], [
        ["M6 R, C (minimum wire, neighbours at minimum space)", f"{wires['M6']['r']:.2f} ohm/um, {wires['M6']['c']:.3f} fF/um"],
        ["M7 R, C", f"{wires['M7']['r']:.2f} ohm/um, {wires['M7']['c']:.3f} fF/um"],
        ["V6 cut", f"{cuts['V6']:.1f} ohm"],
        [f"{repeater_name} at 60 ps in, 46 fF: delay, slew",
         f"{model.repeater_arc.delay(60, 46):.1f} ps, {model.repeater_arc.slew(60, 46):.1f} ps"],
        ["slew factor on the Elmore time (10 to 90%)", f"ln 9 = {model.slew_factor:.2f}"],
        ["planned routed length over track and stub", f"x {args.detour:.2f}"],
    ])

    # Check against the release layout
    rows, worst, errors, unplaced, count, classes, nets, components, measured, driver_of = calibrate(
        model, platform, bank, args.release_def, args.release_slew)
    lines = []
    for kind in sorted(rows, key=lambda kind: -rows[kind]["measured over"]):
        row = rows[kind]
        error = sorted(errors[kind])
        lines.append([kind, row["segments"], row["measured over"], row["predicted over"], row["both"],
                      f"{worst[kind][0]:.0f}", f"{worst[kind][1]:.0f}",
                      f"{error[len(error) // 2]:+.0f}" if error else "-"])
    total = [sum(rows[kind][key] for kind in rows) for key in ("segments", "measured over", "predicted over", "both")]
    lines.append(["all"] + total + ["", "", ""])
    table("Release layout: segments over the limit at SS, sign-off against the model on the routed wire",
          ["class", "segments", "over (sign-off)", "over (model)", "both", "worst sign-off (ps)",
           "model there (ps)", "model less sign-off, median"], lines)
    print(f"  {count} pins over in the report, {count - unplaced} of them on these segments")

    # Arrangement
    flipped = (2, 3, 4) if args.arrangement == "1.1" else ()
    die_width = 2 * bank[0] + 9.99
    plan = Floorplan(bank, args.south_end, 9.99, 8.64, flipped)
    lines = []
    for pair in (1, 2, 3, 4):
        spans = ["%.1f to %.1f" % plan.span(pair, group) for group in ("read lanes", "write lanes", "return lane")]
        lines.append([f"{pair} (flipped)" if pair in flipped else str(pair)] + spans)
    table("Partition pins along the strip (um), flipped pairs before their 24 nm shift",
          ["pair", "read lanes", "write lanes", "return lane"], lines)
    groups = buses(plan, args.arrangement)
    stacks_pair, stacks_channel = supply_stacks(args.bank_lef, args.grid_tcl, plan, die_width)
    tracks = track_plan(plan, groups, wires, stacks_pair, stacks_channel, die_width, args.usable)
    short = False
    lines = []
    for row in tracks:
        over = row["crossing"] > row["usable"]
        short |= over
        lines.append([row["place"], f"{row['height']:.1f}", row["crossing"], row["left"], row["usable"],
                      f"{row['reach']:.1f}", "no margin" if over else f"{row['usable'] - row['crossing']}"])
    table("M7 tracks: buses that cross, tracks left after the supply stacks, usable share "
          f"{args.usable:.0%}", ["place", "y (um)", "buses", "tracks left", "usable", "reach each side (um)",
                                  "margin"], lines)
    measured = release_stacks(args.release_def, plan.base(1), plan.base(1) + plan.height)
    print(f"  supply stacks over a pair: {stacks_pair[0]} on the partitions and {stacks_pair[1]} on the spine; "
          f"the release layout has them at {measured} M7 positions over pair 1")
    lines = []
    for row in tracks:
        for name, count, low, high in row["bands"]:
            lines.append([row["place"], name, count, "spine" if low < 0 else f"{low:.1f} to {high:.1f}"])
    table("Track bands from the spine edge (um), half of each class on each side", ["place", "class", "buses",
                                                                                  "band"], lines)

    # Horizontal runs in the channels
    station_reach = 47.0
    m6_tracks = int(plan.channel / wires["M6"]["pitch"]) - 2 * int(0.6 / wires["M6"]["pitch"] + 1)
    lines = []
    if args.arrangement == "1.1":
        ret = len(plan.groups["return lane"]) + len(plan.groups["events"])
        for place, count in (("channel 1", 4 * ret + 540), ("channel 2", 4 * ret + 540 + 100), ("channel 3", 0)):
            lines.append([place, count, m6_tracks, f"{count / 2 / max(1, m6_tracks) * 100:.0f}%"])
        table("Channel M6: horizontal runs into the stations, each side of the spine", ["channel", "runs",
              "M6 tracks", "share per side if on M6 alone"], lines)

    # Segments
    lines = []
    over_limit = False
    pin_kinds = defaultdict(set)
    for pin_name, entry in plan.pins.items():
        if entry["direction"] == "INPUT":
            pin_kinds[port_group(pin_name)].add((entry["capacitance"], entry["limit"]))
    for name, what, trunk, taps, far_stub, far_load, group, far_limit in segments(
            plan, model, tracks, args.arrangement, station_reach, (90.0, 30.0)):
        worst = None
        for capacitance, limit in sorted(pin_kinds[group]) if group else [(0.0, 320.0)]:
            loaded = [(place, stub, capacitance) for place, stub, _ in taps]
            tap_slew, far_slew, delay = model.tapped(trunk, loaded, far_stub, far_load)
            margin = min(limit - tap_slew if taps else 999.0, far_limit - far_slew)
            if worst is None or margin < worst[0]:
                worst = (margin, tap_slew, limit, far_slew, delay, capacitance)
        margin, tap_slew, limit, far_slew, delay, capacitance = worst
        over_limit |= margin <= 0
        stub = max([far_stub] + [tap[1] for tap in taps])
        lines.append([name, what, f"{trunk:.0f}", f"{stub:.0f}", f"{delay:.0f}",
                      f"{tap_slew:.0f} / {limit:.0f} ({capacitance:.1f} fF)" if taps else "-",
                      f"{far_slew:.0f} / {far_limit:.0f}", f"{margin:+.0f}"])
    table(f"Longest segment of each class at SS (lengths as planned, routed x {args.detour:.2f})",
          ["class", "segment", "trunk (um)", "worst stub (um)", "delay (ps)", "slew / limit at the pins (ps)",
           "slew / limit at the far end (ps)", "margin (ps)"],
          lines)

    # Runs
    anchors = release_anchors(args.release_slack)
    anchors.update({"sort": 422.0, "clock_ocv": 40.0, "skew": 50.0, "output_mux": 35.0})
    lines = []
    late = False
    run_model = Model(wires, cuts, fast, math.log(9.0), args.detour)
    for label, stage, top, side, slack, slew, how in runs(plan, run_model, cells["SDFHx2_ASAP7_75t_R"],
                                                           cells["OR2x2_ASAP7_75t_R"], bank[3], bank[4], tracks,
                                                           args.arrangement, station_reach, (90.0, 30.0), anchors):
        late |= slack <= 0
        lines.append([label, stage, "-" if top is None else f"{top:.0f}", "-" if side is None else f"{side:.0f}",
                      f"{slack:+.0f}", "-" if slew is None else f"{slew:.0f}", how])
    table(f"Register-to-register runs at SS (30 ps uncertainty, 5% OCV), repeaters {fast_name}",
          ["run", "cycles", "top's share (ps)", "partition's share (ps)", "slack (ps)", "worst slew (ps)", "from"],
          lines)

    verdict = []
    if short:
        verdict.append("a place has more buses than usable M7 tracks")
    if over_limit:
        verdict.append("a class is over its slew limit")
    if late:
        verdict.append("a run has no setup margin")
    if verdict:
        print(f"\nspine_budget: FAIL: {'; '.join(verdict)}")
        sys.exit(1)
    print("\nspine_budget: PASS: every class and every run has margin")


if __name__ == "__main__":
    main()
