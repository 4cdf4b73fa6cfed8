#!/usr/bin/env python3
"""Clock arrival at both levels, from the sessions of scripts/flat_timing.tcl."""

import argparse
import os
import statistics
import sys


def read_table(path):
    with open(path) as table:
        rows = [line.split() for line in table if line.strip()]
    return rows[1:]


def read_summary(path):
    summary = {}
    with open(path) as lines:
        for line in lines:
            key, _, value = line.strip().partition(" ")
            summary[key] = value
    return summary


def instance_of(pin):
    return pin.rpartition("/")[0]


def check_corner(folder, bound, failures):
    corner = os.path.basename(folder.rstrip("/"))
    for name in ("summary.txt", "clock_arrivals.txt", "crossing_registers.txt", "crossing_paths.txt"):
        if not os.path.isfile(os.path.join(folder, name)):
            failures.append(f"{corner}: cannot run, no {name} in {folder}")
            return
    summary = read_summary(os.path.join(folder, "summary.txt"))
    if "cannot run" in summary.get("verdict", "cannot run"):
        failures.append(f"{corner}: the flat session did not complete ({summary.get('verdict', 'no verdict')})")
        return
    if summary.get("top_wires") != "extracted" or summary.get("top_spef", "none") == "none":
        failures.append(f"{corner}: the top's wires are {summary.get('top_wires')}, so the arrivals are estimates")
    for key in ("unannotated_drivers_with_loads", "partially_unannotated_drivers", "registers_without_arrival"):
        if summary.get(key) != "0":
            failures.append(f"{corner}: {key.replace('_', ' ')} {summary.get(key)}")

    # Arrival at each register, midway between early and late
    arrival, levels = {}, {}
    for level, pin, early, late in read_table(os.path.join(folder, "clock_arrivals.txt")):
        time = (float(early) + float(late)) / 2
        arrival[instance_of(pin)] = (level, time)
        levels.setdefault(level, []).append(time)
    if "top" not in levels or len(levels) != 9:
        failures.append(f"{corner}: registers found at {sorted(levels)}, expected the top and eight partitions")
        return
    means = {level: statistics.fmean(times) for level, times in levels.items()}

    print(f"\n{corner}: insertion delay at register clock pins (ps, midway between early and late)")
    print(f"{'level':9} {'registers':>9} {'min':>7} {'max':>7} {'spread':>7} {'mean':>7}")
    for level in sorted(levels, key=lambda name: (name != "top", name)):
        times = levels[level]
        print(f"{level:9} {len(times):9d} {min(times):7.1f} {max(times):7.1f} "
              f"{max(times) - min(times):7.1f} {means[level]:7.1f}")

    # Top registers at each partition's pins, against the partition's mean
    print(f"\n{corner}: top registers at the partition pins, arrival less the partition's mean (bound {bound:.0f} ps)")
    print(f"{'level':9} {'direction':9} {'registers':>9} {'min':>7} {'max':>7}  worst register")
    offsets = {}
    for bank, direction, pin in read_table(os.path.join(folder, "crossing_registers.txt")):
        instance = instance_of(pin)
        if instance == "" or instance.startswith(bank + "/"):
            continue
        if instance not in arrival:
            continue
        level, time = arrival[instance]
        offsets.setdefault((bank, direction), []).append((time - means[bank], instance))
    for bank in sorted(level for level in levels if level != "top"):
        for direction in ("into", "out"):
            found = offsets.get((bank, direction), [])
            if not found:
                failures.append(f"{corner}: no register found {direction} {bank}")
                continue
            low, high = min(found), max(found)
            worst = max(found, key=lambda item: abs(item[0]))
            print(f"{bank:9} {direction:9} {len(found):9d} {low[0]:7.1f} {high[0]:7.1f}  {worst[1]}")
            if abs(worst[0]) > bound:
                failures.append(f"{corner}: {worst[1]} is {worst[0]:+.1f} ps from the mean of {bank}")

    # Skew of the worst path to every endpoint across a partition pin
    skews = []
    for bank, direction, slack, launch, capture in read_table(os.path.join(folder, "crossing_paths.txt")):
        start, end = instance_of(launch), instance_of(capture)
        if start not in arrival or end not in arrival:
            continue
        skews.append((arrival[end][1] - arrival[start][1], bank, direction, float(slack), start, end))
    if not skews:
        failures.append(f"{corner}: no path across a partition pin between two registers")
        return
    print(f"\n{corner}: skew of {len(skews)} paths across partition pins (capture less launch, ps)")
    for label, item in (("least", min(skews)), ("most", max(skews))):
        skew, bank, direction, slack, start, end = item
        print(f"{label:5} {skew:7.1f}  {bank} {direction}, slack {slack:.1f}, {start} to {end}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="session folders of flat_timing.tcl, one per corner")
    parser.add_argument("--bound", type=float, required=True,
                        help="largest offset in ps of a boundary register from the partition's mean arrival")
    args = parser.parse_args()

    failures = []
    for folder in args.folders:
        check_corner(folder, args.bound, failures)
    print()
    for failure in failures:
        print(f"clock-check: {failure}")
    print("clock-check: FAIL" if failures else "clock-check: PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
