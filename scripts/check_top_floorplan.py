#!/usr/bin/env python3
"""Holds the placed top (or its floorplan) to the floorplan and scan rules of the specification's top floorplan section."""

import argparse
import re
import sys

SPINE_MAX = 10.0
CHANNEL_MAX = 10.0
TOP_UTILIZATION_MAX = 0.70
PIN_LAYERS = {'M5', 'M7'}
SIGNAL_TOP_LAYER = 'M7'
POWER_LAYERS = {'M8', 'M9'}
TOP_CHAINS = range(16, 20)
CHAIN_SPREAD_MAX = 1.10
BUFFER_PATTERN = re.compile(r'^(BUF|CKBUF|HB)\w*')
INVERTER_PATTERN = re.compile(r'^(INV|CKINV)\w*')
ORIENT_NAMES = {'N': 'R0', 'FN': 'MY', 'S': 'R180', 'FS': 'MX', 'E': 'R90', 'W': 'R270', 'FE': 'MX90', 'FW': 'MY90'}
# Orientations of the east (even) and west (odd) partition of pairs 1 to 4
PAIR_ORIENTS = [('R0', 'MY'), ('MX', 'R180'), ('MX', 'R180'), ('MX', 'R180')]
PARTITION = 'trm_bank'


class ParseError(Exception):
    pass


class Layout:
    pass


def clean(name):
    return name.replace('\\', '')


def read_lefs(paths):
    masters, directions = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for layer, body in re.findall(r'^LAYER\s+(\S+)(.*?)^END\s+\1\b', text, re.S | re.M):
            direction = re.search(r'DIRECTION\s+(HORIZONTAL|VERTICAL)', body)
            if direction:
                directions[layer] = direction.group(1)
        for macro in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1\b', text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
            if not size:
                raise ParseError(f'{path}: MACRO {macro.group(1)} has no SIZE')
            kind = re.search(r'CLASS\s+(\w+)(?:\s+(\w+))?', body)
            outputs = set(re.findall(r'PIN\s+(\S+)\s+DIRECTION\s+OUTPUT', body))
            masters[macro.group(1)] = {
                'width': float(size.group(1)), 'height': float(size.group(2)),
                'class': ' '.join(part for part in kind.groups() if part) if kind else 'CORE',
                'outputs': outputs,
                'body': body,
                'path': path,
            }
    return masters, directions


def signal_pin_shapes(master, name):
    """Signal pin shapes of a macro: (pin, layer, x0, y0, x1, y1) in um, every pin with at least one shape."""
    shapes = []
    for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)', master['body'], re.S | re.M):
        if re.search(r'USE\s+(POWER|GROUND)', pin.group(2)):
            continue
        found = 0
        for port in re.findall(r'PORT(.*?)END', pin.group(2), re.S):
            layer = None
            for line in port.splitlines():
                line = line.strip()
                if not line:
                    continue
                named = re.fullmatch(r'LAYER\s+(\S+)\s*;', line)
                rect = re.fullmatch(r'RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;', line)
                if named:
                    layer = named.group(1)
                elif rect and layer:
                    shapes.append((pin.group(1), layer) + tuple(float(value) for value in rect.groups()))
                    found += 1
                else:
                    raise ParseError(f'{master["path"]}: {name} pin {pin.group(1)}: cannot read "{line}"')
        if not found:
            raise ParseError(f'{master["path"]}: {name} pin {pin.group(1)} has no shape')
    if not shapes:
        raise ParseError(f'{master["path"]}: {name} has no signal pins')
    return shapes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = Layout()
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text)
    box = re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    if not units or not box:
        raise ParseError(f'{path}: no UNITS or DIEAREA')
    layout.units = float(units.group(1))
    layout.die = [int(value) / layout.units for value in box.groups()]

    def section(name, required=True):
        found = re.search(r'^%s\s+(\d+)\s*;(.*?)^END\s+%s' % (name, name), text, re.S | re.M)
        if not found:
            if required:
                raise ParseError(f'{path}: no {name} section')
            return []
        entries = [entry for entry in found.group(2).split(';') if entry.strip()]
        if any(not entry.strip().startswith('- ') for entry in entries) or len(entries) != int(found.group(1)):
            raise ParseError(f'{path}: {name} declares {found.group(1)} entries, {len(entries)} read')
        return entries

    layout.tracks = {}
    for line in re.findall(r'^TRACKS\b[^;]*;', text, re.M):
        track = re.fullmatch(r'TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)\s*;', line)
        if not track:
            raise ParseError(f'{path}: cannot read "{line}"')
        axis, start, count, step, layer = track.groups()
        layout.tracks[(axis, layer)] = (int(start), int(count), int(step))

    layout.components = {}
    for entry in section('COMPONENTS'):
        fields = entry.split()
        if len(fields) < 3:
            raise ParseError(f'{path}: cannot read component "{entry.strip()}"')
        name, master = clean(fields[1]), fields[2]
        placed = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', entry)
        location = None
        if placed:
            location = (int(placed.group(2)) / layout.units, int(placed.group(3)) / layout.units, placed.group(4))
        elif re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\b', entry):
            raise ParseError(f'{path}: cannot read the place of component {name}')
        layout.components[name] = (master, location)

    layout.pins = {}
    for entry in section('PINS'):
        name = re.search(r'^\s*-\s+(\S+)', entry)
        use = re.search(r'\+\s+USE\s+(\w+)', entry)
        layer = re.search(r'\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry)
        placed = re.search(r'\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', entry)
        net = re.search(r'\+\s+NET\s+(\S+)', entry)
        layout.pins[clean(name.group(1))] = {
            'net': clean(net.group(1)) if net else None,
            'use': use.group(1) if use else 'SIGNAL',
            'special': '+ SPECIAL' in entry,
            'layer': layer.group(1) if layer else None,
            'shape': [int(value) / layout.units for value in layer.groups()[1:]] if layer else None,
            'at': (int(placed.group(2)) / layout.units, int(placed.group(3)) / layout.units, placed.group(4)) if placed else None,
        }

    layout.nets = {}
    layout.net_layers = set()
    for entry in section('NETS'):
        name = re.search(r'^\s*-\s+(\S+)', entry)
        members = [(clean(inst), pin) for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', entry)
                   if not re.fullmatch(r'-?\d+|\*', inst)]
        layout.nets[clean(name.group(1))] = members
        layout.net_layers.update(re.findall(r'(?:ROUTED|NEW)\s+(M\d+)', entry))

    layout.power_layers = set()
    for entry in section('SPECIALNETS', required=False):
        layout.power_layers.update(re.findall(r'(?:ROUTED|NEW|\+\s+RECT|\+\s+POLYGON)\s+(M\d+)', entry))
    return layout


def placed_box(layout, masters, name):
    master, location = layout.components[name]
    x, y, orient = location
    size = masters[master]
    if orient in ('E', 'W', 'FE', 'FW'):
        return x, y, x + size['height'], y + size['width'], orient
    return x, y, x + size['width'], y + size['height'], orient


def check_pins(layout, failures):
    x0, y0, x1, y1 = layout.die
    signal = [(name, pin) for name, pin in layout.pins.items() if pin['use'] not in ('POWER', 'GROUND') and not pin['special']]
    for name, pin in signal:
        if pin['at'] is None:
            failures.append(f'pin {name} is not placed')
            continue
        x, y, _ = pin['at']
        if abs(y - y0) > 0.5:
            side = 'north' if abs(y - y1) <= 0.5 else 'west' if abs(x - x0) <= 0.5 else 'east' if abs(x - x1) <= 0.5 else 'inside'
            failures.append(f'pin {name} is on the {side} edge, not the south edge')
        if pin['shape']:
            left, bottom, right, top = (x + pin['shape'][0], y + pin['shape'][1], x + pin['shape'][2], y + pin['shape'][3])
            if left < x0 or bottom < y0 or right > x1 or top > y1:
                failures.append(f'pin {name} reaches outside the die')
        if pin['layer'] not in PIN_LAYERS:
            failures.append(f'pin {name} is on {pin["layer"]}, not on {" or ".join(sorted(PIN_LAYERS))}')
    return len(signal)


def check_partitions(layout, masters, failures):
    banks = {}
    for name, (master, location) in layout.components.items():
        if master == 'trm_bank':
            number = re.fullmatch(r'u_bank(\d)', name)
            if not number or location is None:
                failures.append(f'partition {name} has no bank number or no place')
                continue
            banks[int(number.group(1))] = placed_box(layout, masters, name)
    if sorted(banks) != list(range(8)):
        failures.append(f'partitions found: {sorted(banks)}, expected banks 0 to 7')
        return None
    spines, channels, centres = [], [], []
    for pair in range(4):
        east, west = banks[2 * pair], banks[2 * pair + 1]
        for bank, box, planned in ((2 * pair, east, PAIR_ORIENTS[pair][0]), (2 * pair + 1, west, PAIR_ORIENTS[pair][1])):
            if ORIENT_NAMES.get(box[4]) != planned:
                failures.append(f'bank {bank} is placed {ORIENT_NAMES.get(box[4], box[4])}, not {planned}')
        if not west[2] <= east[0]:
            failures.append(f'pair {pair + 1}: bank {2 * pair} is not east of bank {2 * pair + 1}')
        if abs(east[1] - west[1]) > 0.001:
            failures.append(f'pair {pair + 1} is not mirrored: its partitions stand at y {west[1]:.3f} and {east[1]:.3f}')
        spine = east[0] - west[2]
        spines.append(spine)
        centres.append((east[0] + west[2]) / 2)
        if not 0 < spine <= SPINE_MAX:
            failures.append(f'pair {pair + 1}: spine {spine:.3f} um, allowed over 0 and up to {SPINE_MAX}')
        if pair:
            below = banks[2 * pair - 2]
            channel = east[1] - below[3]
            channels.append(channel)
            if not 0 <= channel <= CHANNEL_MAX:
                failures.append(f'channel between pairs {pair} and {pair + 1}: {channel:.3f} um, allowed 0 to {CHANNEL_MAX}')
    if max(centres) - min(centres) > 0.001:
        failures.append(f'the spine moves between pairs: centres {", ".join(f"{c:.3f}" for c in centres)}')
    return banks, spines, channels


def check_pin_tracks(layout, masters, directions, failures):
    """Every signal pin of every partition on a top track of its layer, across the layer's direction."""
    units = layout.units
    shapes = signal_pin_shapes(masters[PARTITION], PARTITION)
    width = round(masters[PARTITION]['width'] * units)
    height = round(masters[PARTITION]['height'] * units)
    checked, off = 0, {}
    for name, (master, location) in sorted(layout.components.items()):
        if master != PARTITION or location is None:
            continue
        x, y, orient = round(location[0] * units), round(location[1] * units), ORIENT_NAMES.get(location[2])
        if orient not in ('R0', 'MY', 'MX', 'R180'):
            failures.append(f'{name}: pins not checked on tracks in orientation {orient}')
            continue
        for pin, layer, x0, y0, x1, y1 in shapes:
            direction = directions.get(layer)
            axis = {'HORIZONTAL': 'Y', 'VERTICAL': 'X'}.get(direction)
            if axis is None or (axis, layer) not in layout.tracks:
                raise ParseError(f'no direction or no {axis} tracks for layer {layer} of {PARTITION} pin {pin}')
            if axis == 'Y':
                centre = round((y0 + y1) / 2 * units)
                centre = y + (height - centre if orient in ('MX', 'R180') else centre)
            else:
                centre = round((x0 + x1) / 2 * units)
                centre = x + (width - centre if orient in ('MY', 'R180') else centre)
            start, count, step = layout.tracks[(axis, layer)]
            checked += 1
            if (centre - start) % step or not start <= centre <= start + (count - 1) * step:
                off.setdefault(name, []).append((pin, layer, centre / units, (centre - start) % step))
    for name, pins in off.items():
        pin, layer, centre, offset = pins[0]
        failures.append(f'{name}: {len(pins)} pins off the top tracks, such as {pin} on {layer} at {centre:.3f} um, '
                        f'{offset / units * 1000:.0f} nm past a track')
    return checked


def check_utilization(layout, masters, banks, failures):
    x0, y0, x1, y1 = layout.die
    core = (x1 - x0) * (y1 - y0)
    cells = macros = 0.0
    south = 0.0
    south_top = min(box[1] for box in banks.values()) if banks else y1
    south_macros = 0.0
    for name, (master, location) in layout.components.items():
        size = masters.get(master)
        if size is None:
            failures.append(f'no LEF for {master} ({name})')
            continue
        area = size['width'] * size['height']
        if size['class'].startswith('BLOCK'):
            macros += area
            if location and location[1] < south_top:
                south_macros += area
        else:
            cells += area
            if location and location[1] < south_top:
                south += area
    free = core - macros
    top_share = cells / free
    south_share = south / ((x1 - x0) * (south_top - y0) - south_macros)
    if top_share > TOP_UTILIZATION_MAX:
        failures.append(f'top cells fill {top_share:.1%} of the area beside the macros, over {TOP_UTILIZATION_MAX:.0%}')
    if south_share > TOP_UTILIZATION_MAX:
        failures.append(f'the south end is {south_share:.1%} full, over {TOP_UTILIZATION_MAX:.0%}')
    return (cells + macros) / core, top_share, south_share


def check_layers(layout, settings_text, failures):
    routing = re.search(r'set_routing_layers\s+.*-signal\s+(M\d+)-(M\d+)', settings_text)
    if not routing:
        failures.append('the flow settings give no signal routing layers')
    elif routing.group(2) != SIGNAL_TOP_LAYER:
        failures.append(f'signals route up to {routing.group(2)}, not {SIGNAL_TOP_LAYER}')
    above = sorted(layer for layer in layout.net_layers if int(layer[1:]) > int(SIGNAL_TOP_LAYER[1:]))
    if above:
        failures.append(f'signal wires on {", ".join(above)}')
    missing = POWER_LAYERS - layout.power_layers
    if missing:
        failures.append(f'no power mesh on {", ".join(sorted(missing))}')
    supply_pins = {pin['layer'] for pin in layout.pins.values() if pin['use'] in ('POWER', 'GROUND')}
    if not supply_pins & POWER_LAYERS:
        failures.append(f'supply pins on {sorted(supply_pins)}, none on the mesh layers')


def check_chains(layout, masters, failures):
    loads = {}
    for net, members in layout.nets.items():
        for inst, pin in members:
            loads.setdefault(net, []).append((inst, pin))
    driven_net = {}
    for net, members in layout.nets.items():
        for inst, pin in members:
            driven_net[(inst, pin)] = net
    port_net = {name: pin['net'] for name, pin in layout.pins.items()}

    def scan_targets(net, seen):
        targets = []
        if net in seen:
            return targets
        seen.add(net)
        for inst, pin in loads.get(net, []):
            if inst == 'PIN':
                if re.fullmatch(r'scan_out\[\d+\]', pin):
                    targets.append(('port', pin))
                continue
            master = layout.components.get(inst, (None, None))[0]
            if master is None:
                continue
            if master.startswith('SDFH') and pin == 'SI':
                targets.append(('flop', inst))
            elif master == 'trm_bank' and pin.startswith('scan_in'):
                targets.append(('partition', f'{inst}/{pin}'))
            elif (BUFFER_PATTERN.match(master) or INVERTER_PATTERN.match(master)) and pin == 'A':
                targets += scan_targets(driven_net.get((inst, 'Y')), seen)
        return targets

    flops = {name for name, (master, _) in layout.components.items() if master.startswith('SDFH')}
    visited = set()
    lengths = {}
    for chain in range(20):
        start = port_net.get(f'scan_in[{chain}]')
        if start is None:
            failures.append(f'no port scan_in[{chain}]')
            continue
        net, count = start, 0
        while True:
            targets = scan_targets(net, set())
            if len(targets) != 1:
                failures.append(f'chain {chain}: after {count} flops the chain reaches {len(targets)} scan inputs '
                                f'({", ".join(name for _, name in targets[:4])})')
                break
            kind, name = targets[0]
            if kind == 'port':
                if name != f'scan_out[{chain}]':
                    failures.append(f'chain {chain} ends at {name}')
                break
            if kind == 'partition':
                expected = f'u_bank{chain // 2}/scan_in[{chain % 2}]'
                if chain in TOP_CHAINS or name != expected:
                    failures.append(f'chain {chain} enters {name}, expected {expected if chain not in TOP_CHAINS else "top flops only"}')
                    break
                net = driven_net.get((name.split('/')[0], f'scan_out[{chain % 2}]'))
                continue
            if name in visited:
                failures.append(f'chain {chain} meets {name} a second time')
                break
            visited.add(name)
            count += 1
            net = driven_net.get((name, 'QN'))
        lengths[chain] = count
    unchained = flops - visited
    if unchained:
        failures.append(f'{len(unchained)} scan flops in no chain, such as {sorted(unchained)[0]}')
    top_lengths = [lengths.get(chain, 0) for chain in TOP_CHAINS]
    if min(top_lengths) == 0 or max(top_lengths) > CHAIN_SPREAD_MAX * min(top_lengths):
        failures.append(f'top chains are uneven: {top_lengths} flops')
    for chain in range(16):
        if lengths.get(chain, 1) != 0:
            failures.append(f'chain {chain} holds {lengths.get(chain)} top flops; it must run through its partition alone')
    enable = port_net.get('scan_en')
    reached, inverted = set(), set()

    def enable_loads(net, odd, seen):
        if net in seen:
            return
        seen.add(net)
        for inst, pin in loads.get(net, []):
            master = layout.components.get(inst, (None, None))[0]
            if master and pin == 'A' and BUFFER_PATTERN.match(master):
                enable_loads(driven_net.get((inst, 'Y')), odd, seen)
            elif master and pin == 'A' and INVERTER_PATTERN.match(master):
                enable_loads(driven_net.get((inst, 'Y')), not odd, seen)
            elif master and master.startswith('SDFH') and pin == 'SE':
                (inverted if odd else reached).add(inst)
    enable_loads(enable, False, set())
    if flops - reached - inverted:
        missing = flops - reached - inverted
        failures.append(f'{len(missing)} scan flops whose SE is not on scan_en, such as {sorted(missing)[0]}')
    if inverted:
        failures.append(f'{len(inverted)} scan flops see scan_en inverted, such as {sorted(inverted)[0]}')
    return top_lengths, len(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--flow-settings', required=True, help='layout script that sets the routing layers')
    parser.add_argument('--no-chains', action='store_true', help='for a floorplan, before the chains are stitched')
    args = parser.parse_args()

    failures = []
    try:
        masters, directions = read_lefs(args.lef)
        layout = read_def(args.def_path)
        settings = open(args.flow_settings).read()
        if PARTITION not in masters:
            raise ParseError(f'no LEF of {PARTITION} among {", ".join(args.lef)}')
        partition_pins = check_pin_tracks(layout, masters, directions, failures)
    except (OSError, ParseError) as error:
        print(f'FAIL: cannot check: {error}')
        print('TOP FLOORPLAN FAIL')
        return 1

    pins = check_pins(layout, failures)
    result = check_partitions(layout, masters, failures)
    if result is None:
        banks, spines, channels = {}, [], []
    else:
        banks, spines, channels = result
    total, top_share, south_share = check_utilization(layout, masters, banks, failures)
    check_layers(layout, settings, failures)
    chain_text = 'not checked (floorplan)'
    if not args.no_chains:
        top_lengths, flop_count = check_chains(layout, masters, failures)
        chain_text = f'{flop_count} scan flops, top chains of {top_lengths} flops'

    x0, y0, x1, y1 = layout.die
    print(f'outline {x1 - x0:.3f} x {y1 - y0:.3f} um, {pins} signal pins')
    print(f'partitions: {", ".join(f"{b} {ORIENT_NAMES.get(banks[b][4])} at y {banks[b][1]:.3f}" for b in sorted(banks))}; '
          f'{partition_pins} partition pins checked on the top tracks')
    print(f'spine {", ".join(f"{value:.3f}" for value in spines)} um; channels {", ".join(f"{value:.3f}" for value in channels)} um')
    print(f'utilization {total:.1%} overall, top cells {top_share:.1%} beside the macros, south end {south_share:.1%}')
    print(f'chains: {chain_text}')
    for failure in failures:
        print(f'FAIL: {failure}')
    print('TOP FLOORPLAN ' + ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
