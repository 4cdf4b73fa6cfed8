#!/usr/bin/env python3
"""Holds a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys

UTILIZATION_TOLERANCE_PCT = 3.0
CORRIDOR_TOLERANCE_UM = 1.0
LEAST_GAP_UM = 6.0
LEAST_SPINE_BAND_UM = 30.0
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5"]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(path):
    """DEF statements by section, each statement as one string."""
    found = {}
    units = None
    die = None
    current = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and current is None:
                current = words[0]
                found[current] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif current:
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    found[current].append(" ".join(statement))
                    statement = []
    return units, die, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True)
    args = parser.parse_args()

    failures = []

    def check(condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    with open(args.plan) as source:
        plan = json.load(source)
    sizes = read_lef_sizes([args.macro_lef] + args.cell_lef)
    units, die, found = sections(args.def_path)
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in found or not found[name]:
            sys.exit(f"check_floorplan: no {name} in {args.def_path}")
    if units is None or die is None:
        sys.exit(f"check_floorplan: no UNITS or DIEAREA in {args.def_path}")
    die_um = [value / units for value in die]

    # Outline
    check(all(abs(a - b) < 0.001 for a, b in zip(die_um, plan["die"])),
          f"outline {die_um[2]:.3f} x {die_um[3]:.3f} um as planned")
    core_area = (plan["core"][2] - plan["core"][0]) * (plan["core"][3] - plan["core"][1])

    # Components
    component = re.compile(r"^- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    cells = {}
    unplaced = 0
    for statement in found["COMPONENTS"]:
        match = component.match(statement)
        if not match:
            unplaced += 1
            continue
        name, master, _, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit(f"check_floorplan: no LEF size for {master}")
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    check(unplaced == 0, f"every component placed ({unplaced} not)")

    # Utilization: cells, taps and macros over the core
    used = sum(sizes[master][0] * sizes[master][1] for master, _, _, _ in cells.values())
    utilization = 100.0 * used / core_area
    target = plan["utilization_target_pct"]
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE_PCT,
          f"utilization {utilization:.1f}% within {UTILIZATION_TOLERANCE_PCT} points of {target}%")

    # SRAMs in their slots and orientations
    width, height = plan["macro_size"]
    macros = sorted((name, cell) for name, cell in cells.items() if cell[0] == plan["macro"])
    check(len(macros) == len(plan["slots"]), f"{len(macros)} SRAMs for {len(plan['slots'])} slots")
    for (name, (_, x, y, orient)), slot in zip(macros, plan["slots"]):
        def_orient = {"R0": "N", "MY": "FN"}[slot["orient"]]
        check(abs(x - slot["x"]) < 0.001 and abs(y - slot["y"]) < 0.001 and orient == def_orient,
              f"{name} at ({x}, {y}) {orient}, planned ({slot['x']}, {slot['y']}) {def_orient}")

    # Corridor, gaps and spine band from the placed SRAMs
    inner = [cell for _, cell in macros if cell[3] == "FN"]
    outer = [cell for _, cell in macros if cell[3] == "N"]
    if inner and outer:
        corridor = min(cell[1] for cell in outer) - max(cell[1] + width for cell in inner)
        check(abs(corridor - plan["corridor"]) <= CORRIDOR_TOLERANCE_UM,
              f"corridor {corridor:.3f} um, planned {plan['corridor']} um")
        gap_below = min(cell[2] for cell in inner)
        gap_above = die_um[3] - max(cell[2] + height for cell in inner)
        check(min(gap_below, gap_above) >= LEAST_GAP_UM,
              f"gaps beside the inner column {gap_below:.2f} and {gap_above:.2f} um, at least {LEAST_GAP_UM}")
        spine_band = min(cell[1] for cell in inner)
        check(spine_band >= LEAST_SPINE_BAND_UM,
              f"spine-side band {spine_band:.3f} um, at least {LEAST_SPINE_BAND_UM}")

    # Keep-outs: no cell inside an SRAM's halo
    halo = plan["halo"] - 0.001
    intruders = []
    for name, (master, x, y, _) in cells.items():
        if master == plan["macro"]:
            continue
        cell_width, cell_height = sizes[master]
        for _, (_, mx, my, _) in macros:
            if (x < mx + width + halo and x + cell_width > mx - halo and
                    y < my + height + halo and y + cell_height > my - halo):
                intruders.append(name)
                break
    check(not intruders, f"no cell within {plan['halo']} um of an SRAM ({len(intruders)} are: {intruders[:3]})")

    # Pins: spine edge, layer and order
    pin_pattern = re.compile(r"^- (\S+) .*\+ LAYER (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    pins = {}
    for statement in found["PINS"]:
        if "+ USE POWER" in statement or "+ USE GROUND" in statement or "+ SPECIAL" in statement:
            continue
        match = pin_pattern.match(statement)
        if not match:
            check(False, f"pin statement without a layer and place: {statement[:60]}")
            continue
        name, layer, x, y = match.groups()
        pins[name.replace("\\", "")] = (layer, int(x) / units, int(y) / units)
    planned = [pin["name"] for pin in plan["pins"]]
    check(sorted(pins) == sorted(planned), f"{len(pins)} signal pins, {len(planned)} planned")
    off_edge = [name for name, (_, x, _) in pins.items() if x > 0.1]
    check(not off_edge, f"every signal pin on the west edge ({len(off_edge)} are not: {off_edge[:3]})")
    wrong_layer = [name for name, (layer, _, _) in pins.items() if layer != plan["pin_layer"]]
    check(not wrong_layer, f"every signal pin on {plan['pin_layer']} ({len(wrong_layer)} are not)")
    order = [name for name in planned if name in pins]
    heights = [pins[name][2] for name in order]
    check(all(a < b for a, b in zip(heights, heights[1:])), "pins in spine-bus order from south to north")

    # Scan: every flop a scan flop, chains present and balanced
    plain = [name for name, cell in cells.items() if cell[0].startswith("DFF")]
    check(not plain, f"no flop without scan ({len(plain)} left)")
    scan_flops = {name for name, cell in cells.items() if cell[0].startswith("SDFH")}
    net_pattern = re.compile(r"\( (\S+) (\S+) \)")
    loads = {}
    pins_of = {}
    port_net = {}
    for statement in found["NETS"]:
        net = statement.split()[1]
        for inst, pin in net_pattern.findall(statement):
            inst = inst.replace("\\", "")
            if inst == "PIN":
                port_net[pin.replace("\\", "")] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
                pins_of.setdefault(inst, {})[pin] = net

    def next_flops(net):
        """Scan inputs that a net reaches, through repair buffers and inverters."""
        reached = []
        for inst, pin in loads.get(net, []):
            master = cells.get(inst, ("",))[0]
            if inst in scan_flops and pin == "SI":
                reached.append(inst)
            elif master.startswith(("BUF", "INV")) and pin == "A":
                reached += next_flops(pins_of[inst]["Y"])
        return reached

    def reaches_port(net, end):
        if net == end:
            return True
        return any(reaches_port(pins_of[inst]["Y"], end) for inst, pin in loads.get(net, [])
                   if cells.get(inst, ("",))[0].startswith(("BUF", "INV")) and pin == "A")

    lengths = []
    seen = set()
    for chain in range(plan["scan_chains"]):
        net = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        length = 0
        complete = False
        while net is not None:
            if reaches_port(net, end):
                complete = True
                break
            following = next_flops(net)
            if len(following) != 1 or following[0] in seen:
                break
            seen.add(following[0])
            length += 1
            net = pins_of[following[0]].get("QN")
        check(complete and length > 0,
              f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {length} flops")
        lengths.append(length)
    check(len(seen) == len(scan_flops), f"{len(seen)} of {len(scan_flops)} scan flops on a chain")
    check(max(lengths) - min(lengths) <= 1, f"chains balanced: {lengths}")

    # Routing layers, in the settings and in the supply wiring
    settings = "".join(open(path).read() for path in args.settings)
    layer_settings = re.findall(r"set_routing_layers.*-signal\s+(\S+)-(\S+)", settings)
    check(bool(layer_settings) and all(low in ROUTING_LAYERS and high in ROUTING_LAYERS
                                       for low, high in layer_settings),
          f"signal routing within M1 to M5 in the settings ({layer_settings})")
    supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s", " ".join(found["SPECIALNETS"])))
    check(supply_layers and supply_layers <= set(ROUTING_LAYERS),
          f"supply wiring on {sorted(supply_layers)}, within M1 to M5")
    strap_layers = set(re.findall(r"add_pdn_stripe .*-layer (\S+)", settings))
    check(strap_layers == {"M1", "M5"}, f"rails and straps on {sorted(strap_layers)}: M1 and M5")

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()
