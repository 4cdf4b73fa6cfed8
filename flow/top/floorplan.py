#!/usr/bin/env python3
"""Top floorplan of rhodonite_trm: outline, partitions, SRAMs, station regions and port pins, as Tcl for the layout step."""

import argparse
import math
import re
import sys

# Placement grids (um)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
PARTITION_Y_GRID = 2.160      # rows and M4 tracks line up again every 2.16 um
M5_PITCH, M5_OFFSET = 0.048, 0.012
M7_PITCH, M7_OFFSET = 0.064, 0.016

# Limits and margins
SPINE_MAX = 10.0
CHANNEL_MAX = 10.0
SRAM_GAP = 15.0               # cell rows between SRAMs stay long enough for their own taps
SOUTH_ROWS_BELOW_SRAM = 12    # rows between the south edge's pins and the SRAMs
SOUTH_UTILIZATION = 0.60      # target cell density of the south end after placement
REPAIR_GROWTH = 1.20          # buffers and sizing added by placement, over the scan netlist
PIN_EDGE_MARGIN = 1.0
PIN_GROUP_GAP = 2.0


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def read_macro(lef_path, name):
    text = open(lef_path).read()
    body = re.search(r'MACRO\s+%s\b(.*?)END\s+%s\b' % (name, name), text, re.S)
    if not body:
        sys.exit(f'{lef_path}: no MACRO {name}')
    width, height = map(float, re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body.group(1)).groups())
    lefts, rights = 0, 0
    for pin in re.finditer(r'PIN\s+(\S+)(.*?)END\s+\1\b', body.group(1), re.S):
        if re.search(r'USE\s+(POWER|GROUND)', pin.group(2)):
            continue
        rect = re.search(r'RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)', pin.group(2))
        x0, _, x1, _ = map(float, rect.groups())
        lefts += x0 <= 0.5
        rights += x1 >= width - 0.5
    return width, height, lefts, rights


def read_cell_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        for name, width, height in re.findall(r'MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', open(path).read(), re.S):
            areas[name] = float(width) * float(height)
    return areas


def netlist_cell_area(netlist_path, areas, left_out):
    # Flops are counted as the scan flops that replace them after the floorplan.
    total = 0.0
    for cell, name in re.findall(r'^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)', open(netlist_path).read(), re.M):
        if name.lstrip('\\').startswith(left_out):
            continue
        scan = re.sub(r'^DFFHQNx(\d)', r'SDFHx\1', cell)
        total += areas.get(scan, areas.get(cell, 0.0))
    return total


def read_ports(netlist_path, top):
    text = open(netlist_path).read()
    header = re.search(r'module\s+%s\b.*?;(.*?)(?=^\s*(?:wire|assign|[A-Za-z_]\w*\s+\\?[A-Za-z_])\b)' % top,
                       text, re.S | re.M)
    ports = []
    for direction, msb, lsb, names in re.findall(r'\b(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]+);',
                                                 header.group(1)):
        for name in names.split(','):
            name = name.strip()
            if msb:
                ports += [(f'{name}[{bit}]', direction) for bit in range(int(lsb), int(msb) + 1)]
            else:
                ports.append((name, direction))
    return ports


def port_groups(ports):
    names = [name for name, _ in ports]

    def take(pattern):
        return [name for name in names if re.fullmatch(pattern, name.split('[')[0])]

    def cluster(index):
        return take(f'cluster{index}_req_\\w+') + take(f'cluster{index}_rsp_\\w+')

    middle = (take(r'frontend_in_\w+') + take(r'scan_en|scan_mode') + take(r'scan_in') + take(r'rst_n')
              + take(r'clk') + take(r'scan_out') + take(r'frontend_out_\w+'))
    groups = [cluster(0), cluster(1), middle, cluster(2), cluster(3)]
    placed = sum(len(group) for group in groups)
    if placed != len(names):
        missing = set(names) - {name for group in groups for name in group}
        sys.exit(f'ports in no pin group: {sorted(missing)[:10]}')
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--bank-lef', required=True)
    parser.add_argument('--sram-lef', required=True)
    parser.add_argument('--cell-lef', action='append', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', default='rhodonite_trm')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    bank_width, bank_height, west_pins, east_pins = read_macro(args.bank_lef, 'trm_bank')
    if east_pins > west_pins:
        sys.exit('trm_bank has its pins on the east edge; the floorplan expects them on the west (spine) edge at R0')
    sram_width, sram_height, _, _ = read_macro(args.sram_lef, 'fakeram7_256x32')

    # Outline across: west partition, spine, east partition
    spine = snap_down(SPINE_MAX, SITE_WIDTH)
    bank_width_grid = snap_up(bank_width, SITE_WIDTH)
    die_width = 2 * bank_width_grid + spine
    west_x = 0.0
    east_x = bank_width_grid + spine
    spine_x0, spine_x1 = bank_width_grid, bank_width_grid + spine

    # Outline along: south end, four pairs, three channels
    # The south end holds the top's logic at its target density, and at least the SRAMs. The near return station
    # stands in channel 1 and is left out. The mid station is still counted, as it was when the outline was frozen.
    cell_area = netlist_cell_area(args.netlist, read_cell_areas(args.cell_lef), ('u_near_return_station.',))
    south_need = (cell_area * REPAIR_GROWTH / SOUTH_UTILIZATION + 3 * sram_width * sram_height) / die_width
    south = snap_up(max(sram_height + SOUTH_ROWS_BELOW_SRAM * ROW_HEIGHT, south_need), PARTITION_Y_GRID)
    pair_pitch = snap_down(bank_height + CHANNEL_MAX, PARTITION_Y_GRID)
    channel = pair_pitch - bank_height
    if channel < 0:
        sys.exit('partition taller than its pitch')
    pair_y = [south + index * pair_pitch for index in range(4)]
    die_height = pair_y[-1] + bank_height

    # Partitions: pair 1 as the partition was drawn (even bank east at R0, odd bank west at MY), pairs 2 to 4
    # turned north-south (MX and R180), so that the return lane and events at the north end of the spine edge face
    # channel 1 for pairs 1 and 2, channel 2 for pair 3 and channel 3 for pair 4. The layout step moves a flipped
    # pair off this grid until its pins stand on the top's tracks.
    banks = {}
    for bank in range(8):
        pair = bank // 2
        flipped = pair > 0
        if bank % 2 == 0:
            banks[bank] = (east_x, pair_y[pair], 'MX' if flipped else 'R0')
        else:
            banks[bank] = (west_x, pair_y[pair], 'R180' if flipped else 'MY')

    # Record-table SRAMs at the east of the south end, pins facing west, against pair 1 rather than the south
    # edge, so that the ports of cluster 3 below them reach their port front without going round them. On the
    # partitions' grid, so that the SRAMs' M4 pins stay on tracks.
    srams = []
    sram_y = snap_down(south - sram_height, PARTITION_Y_GRID)
    for index in range(3):
        x = snap_down(die_width - sram_width - index * (sram_width + SRAM_GAP), SITE_WIDTH)
        srams.append((x, sram_y, 'R0'))

    # Station regions: the channel of each station and the spine from the middle of the pair below it to the middle
    # of the pair above
    def station_region(channel_index):
        below, above = pair_y[channel_index], pair_y[channel_index + 1]
        return ((0.0, below + bank_height, die_width, above),
                (spine_x0, below + bank_height / 2, spine_x1, above + bank_height / 2))

    near_region = station_region(0)
    mid_region = station_region(1)

    # Spine and channel 3 are kept for repeaters alone, as is the south band: the top rows of the south end, one
    # channel high, for the repeaters of the buses that cross between the south end and channel 1
    keepouts = [(spine_x0, south, spine_x1, near_region[1][1]),
                (spine_x0, mid_region[1][3], spine_x1, die_height),
                (0.0, pair_y[2] + bank_height, die_width, pair_y[3]),
                (0.0, south - channel, die_width, south)]

    # Pins on the south edge, groups from west to east, M5 and M7 in turn
    groups = port_groups(read_ports(args.netlist, args.top))
    count = sum(len(group) for group in groups)
    usable = die_width - 2 * PIN_EDGE_MARGIN - PIN_GROUP_GAP * (len(groups) - 1)
    step = usable / count
    pins = []
    x = PIN_EDGE_MARGIN
    for group in groups:
        for index, name in enumerate(group):
            if len(pins) % 2 == 0 and name != 'clk':
                layer, track = 'M5', round(snap_down(x - M5_OFFSET, M5_PITCH) + M5_OFFSET, 3)
            else:
                layer, track = 'M7', round(snap_down(x - M7_OFFSET, M7_PITCH) + M7_OFFSET, 3)
            pins.append((name, layer, track))
            x += step
        x += PIN_GROUP_GAP

    with open(args.out, 'w') as out:
        out.write(f'# Generated by flow/top/floorplan.py from {args.bank_lef}, {args.sram_lef} and {args.netlist}\n')
        out.write(f'set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}\n')
        out.write(f'set spine {{{spine_x0:.3f} {spine_x1:.3f}}}\n')
        out.write(f'set south_height {south:.3f}\n')
        out.write(f'set channel_height {channel:.3f}\n')
        out.write('set bank_places {\n')
        for bank, (bx, by, orient) in banks.items():
            out.write(f'  {bank} {{{bx:.3f} {by:.3f} {orient}}}\n')
        out.write('}\n')
        out.write('set sram_places {\n')
        for sx, sy, orient in srams:
            out.write(f'  {{{sx:.3f} {sy:.3f} {orient}}}\n')
        out.write('}\n')
        for name, region in (('near', near_region), ('mid', mid_region)):
            out.write('set %s_region {{%%.3f %%.3f %%.3f %%.3f} {%%.3f %%.3f %%.3f %%.3f}}\n' % name
                      % (region[0] + region[1]))
        out.write('set keepouts {\n')
        for box in keepouts:
            out.write('  {%.3f %.3f %.3f %.3f}\n' % box)
        out.write('}\n')
        out.write('set pin_places {\n')
        for name, layer, track in pins:
            out.write(f'  {{{name}}} {layer} {track:.3f}\n')
        out.write('}\n')
    print(f'top cells {cell_area:.0f} um2 with scan flops, south end needs {south_need:.1f} um')
    print(f'die {die_width:.3f} x {die_height:.3f} um, spine {spine:.3f}, channel {channel:.3f}, '
          f'south end {south:.3f}, {len(pins)} pins at {step:.3f} um, clk at '
          f'{[track for name, _, track in pins if name == "clk"][0]:.3f}')


if __name__ == '__main__':
    main()
