#!/usr/bin/env python3
"""Outline, SRAM places and spine pin order of trm_bank.

Writes a Tcl file that the floorplan stage sources, and a JSON record of the
same plan that the floorplan check reads.
"""

import argparse
import json
import re
import sys

# Kit grid (um)
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
M4_PITCH = 0.048
M4_OFFSET = 0.012

# Outline: 672 rows and 1,654 sites, sized for 52% utilization
ROWS = 672
SITES = 1654

# SRAM columns: the inner one beside the spine-side logic, mirrored so that
# its pins face the corridor, and the outer one flush with the far edge
SPINE_BAND = 30.672
CORRIDOR = 25.184
SRAM_BOTTOM = 6.48
HALO = 1.08

# Ten M4 tracks between the two SRAMs of a column. Abutted, the upper SRAM's
# lowest pin lies 48 nm from the lower one's M4 obstruction, which the
# router cannot reach without a spacing violation.
STACK_GAP = 0.48

# Rails beside the die edge that keep their strap vias in the gaps. They
# are the supply link of the straps over the inner column.
GAP_SUPPLY_ROWS = 2

# Spine pins
PIN_LAYER = "M4"
PIN_EDGE_MARGIN = 1.0
GROUP_GAP_TRACKS = 8

PIN_GROUPS = [
    ("read lanes", ["read{p}_valid", "read{p}_line", "read{p}_tag"]),
    ("write lanes", ["write{p}_valid", "write{p}_retire", "write{p}_line", "write{p}_data"]),
    ("increment lane", ["inc_valid", "inc_record", "inc_count"]),
    ("return lane", ["ret_valid", "ret_port", "ret_tag", "ret_data"]),
    ("pulses", ["write_done", "retire_credit", "inc_done", "inc_done_slot",
                "done_valid", "done_slot", "retire_error"]),
    ("clock", ["clk"]),
    ("reset and strap", ["rst", "bank_id"]),
    ("scan", ["scan_en", "scan_in", "scan_out"]),
]


def read_ports(netlist):
    """Port names and widths, in declaration order, from a flat netlist."""
    ports = {}
    pattern = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports[name] = (direction, width)
    return ports


def read_macro_size(lef, macro):
    inside = False
    with open(lef) as text:
        for line in text:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    sys.exit(f"floorplan.py: no SIZE for {macro} in {lef}")


def ordered_pins(ports):
    """Bit names in spine-bus order, grouped, checked against the netlist."""
    groups = []
    used = set()
    for title, names in PIN_GROUPS:
        if any("{p}" in name for name in names):
            names = [name.format(p=port) for port in range(4) for name in names]
        bits = []
        for name in names:
            if name not in ports:
                sys.exit(f"floorplan.py: port {name} is not in the netlist")
            used.add(name)
            width = ports[name][1]
            if width == 1:
                bits.append(name)
            else:
                bits += [f"{name}[{bit}]" for bit in range(width)]
        groups.append((title, bits))
    left_out = set(ports) - used
    if left_out:
        sys.exit(f"floorplan.py: ports without a place: {sorted(left_out)}")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    width = round(SITES * SITE_WIDTH, 3)
    height = round(ROWS * ROW_HEIGHT, 3)
    sram_width, sram_height = read_macro_size(args.macro_lef, "fakeram_256x128")

    # SRAM slots
    inner_x = SPINE_BAND
    outer_x = round(width - sram_width, 3)
    corridor = round(outer_x - (inner_x + sram_width), 3)
    if abs(corridor - CORRIDOR) > SITE_WIDTH:
        sys.exit(f"floorplan.py: corridor {corridor} um, planned {CORRIDOR} um")
    rows_y = [SRAM_BOTTOM, round(SRAM_BOTTOM + sram_height + STACK_GAP, 3)]
    slots = []
    for y in rows_y:
        slots.append({"column": "inner", "x": inner_x, "y": y, "orient": "MY"})
    for y in rows_y:
        slots.append({"column": "outer", "x": outer_x, "y": y, "orient": "R0"})
    gap_below = SRAM_BOTTOM
    gap_above = round(height - rows_y[-1] - sram_height, 3)

    # Gaps beside the inner column, kept free of cells and strap vias for the
    # wires that cross them
    inner_top = round(rows_y[-1] + sram_height, 3)
    gap_x = [round(inner_x - HALO, 3), round(inner_x + sram_width + HALO, 3)]
    gap_boxes = [[gap_x[0], 0.0, gap_x[1], SRAM_BOTTOM],
                 [gap_x[0], inner_top, gap_x[1], height]]
    edge_rails = round((GAP_SUPPLY_ROWS + 0.5) * ROW_HEIGHT, 3)
    gap_via_boxes = [[gap_x[0], edge_rails, gap_x[1], SRAM_BOTTOM],
                     [gap_x[0], inner_top, gap_x[1], round(height - edge_rails, 3)]]

    # Corridor halves: the write side beside the lower gap, the read side
    # beside the upper one
    corridor_x = [round(inner_x + sram_width, 3), outer_x]
    middle = round(height / 2, 3)
    corridor_write = [corridor_x[0], 0.0, corridor_x[1], middle]
    corridor_read = [corridor_x[0], middle, corridor_x[1], height]

    # Spine pins on M4 tracks, evenly spread, with a gap between groups
    groups = ordered_pins(read_ports(args.netlist))
    pin_count = sum(len(bits) for _, bits in groups)
    first_track = int((PIN_EDGE_MARGIN - M4_OFFSET) / M4_PITCH) + 1
    last_track = int((height - PIN_EDGE_MARGIN - M4_OFFSET) / M4_PITCH)
    free_tracks = last_track - first_track - GROUP_GAP_TRACKS * (len(groups) - 1)
    step = free_tracks / (pin_count - 1)
    if step < 2:
        sys.exit(f"floorplan.py: {pin_count} pins do not fit on the spine edge")
    pins = []
    count = 0
    for index, (title, bits) in enumerate(groups):
        for bit in bits:
            track = first_track + index * GROUP_GAP_TRACKS + round(count * step)
            y = round(M4_OFFSET + track * M4_PITCH, 3)
            pins.append({"name": bit, "group": title, "y": y})
            count += 1

    plan = {
        "design": "trm_bank",
        "die": [0.0, 0.0, width, height],
        "core": [0.0, 0.0, width, height],
        "site": "asap7sc7p5t",
        "utilization_target_pct": 52.0,
        "macro": "fakeram_256x128",
        "macro_size": [sram_width, sram_height],
        "slots": slots,
        "halo": HALO,
        "spine_band": SPINE_BAND,
        "corridor": corridor,
        "corridor_box": [round(inner_x + sram_width, 3), 0.0, outer_x, height],
        "gap_below": gap_below,
        "gap_above": gap_above,
        "gap_boxes": gap_boxes,
        "gap_via_boxes": gap_via_boxes,
        "corridor_write": corridor_write,
        "corridor_read": corridor_read,
        "pin_edge": "west",
        "pin_layer": PIN_LAYER,
        "pin_step_um": round(step * M4_PITCH, 3),
        "pins": pins,
        "routing_layers": ["M1", "M5"],
        "scan_chains": 2,
    }
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=1)

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/bank/floorplan.py; do not edit\n\n")
        out.write(f"set plan_die {{0 0 {width} {height}}}\n")
        out.write(f"set plan_halo {HALO}\n")
        out.write(f"set plan_corridor_write {{{' '.join(map(str, corridor_write))}}}\n")
        out.write(f"set plan_corridor_read {{{' '.join(map(str, corridor_read))}}}\n")
        for name, boxes in (("plan_gaps", gap_boxes), ("plan_gap_vias", gap_via_boxes)):
            out.write(f"set {name} {{\n")
            for box in boxes:
                out.write(f"    {{{' '.join(map(str, box))}}}\n")
            out.write("}\n")
        out.write("set plan_slots {\n")
        for slot in slots:
            out.write(f"    {{{slot['x']} {slot['y']} {slot['orient']}}}\n")
        out.write("}\n\n")
        out.write("proc plan_place_pins {} {\n")
        for pin in pins:
            out.write(f"    place_pin -pin_name {{{pin['name']}}} -layer {PIN_LAYER} "
                      f"-location {{0 {pin['y']}}} -force_to_die_boundary\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
