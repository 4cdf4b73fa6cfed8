#!/usr/bin/env python3
"""Cell models for the testbench's latency run on netlists, and the figures of that run."""

import argparse
import re
import sys

from scan_chains import NetlistError, alias_models, parse_modules, read_cells

FIGURE = re.compile(r"FIGURE read_latency_pair(\d)_cycles (\d+)")
PAIRS = (1, 2, 3, 4)


def write_models(args):
    try:
        netlists = {}
        for path in args.netlist:
            netlists.update(parse_modules(path))
        if args.top not in netlists:
            raise NetlistError(f"no module {args.top} in {', '.join(args.netlist)}")
        cells = read_cells(args.cells)
        for name in netlists:
            cells.pop(name, None)
        used = {master for module in netlists.values() for master, _, _ in module.instances
                if master not in netlists}
        suffixes = [tuple(entry.split("=", 1)) for entry in args.alias]
        aliases, missing = alias_models(used, cells, suffixes)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print(f"latency: cannot run: {error}")
        return 1
    if missing:
        print(f"latency: cannot run: no model for {len(missing)} cells: {', '.join(missing[:8])}")
        return 1
    with open(args.out, "w") as text:
        text.write(aliases)
    return 0


def check_figures(args):
    try:
        with open(args.log) as text:
            lines = [line.strip() for line in text if line.startswith("FIGURE read_latency")]
    except OSError as error:
        print(f"latency: cannot run: {error}")
        return 1

    failed = False
    figures = {}
    for line in lines:
        match = FIGURE.fullmatch(line)
        if not match or int(match.group(1)) not in PAIRS:
            print(f"latency: line not understood: {line}")
            failed = True
            continue
        pair = int(match.group(1))
        if pair in figures:
            print(f"latency: pair {pair} printed twice")
            failed = True
        figures[pair] = int(match.group(2))

    for pair in PAIRS:
        if pair in figures:
            print(f"read latency, pair {pair}: {figures[pair]} cycles")
        else:
            print(f"read latency, pair {pair}: not printed")
            failed = True
    for pair in args.pair:
        if pair in figures and figures[pair] != args.cycles:
            print(f"latency: pair {pair} answers in {figures[pair]} cycles, not {args.cycles}")
            failed = True
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    models = steps.add_parser("models", help="wrappers for cells that only differ from a kit model by name")
    models.add_argument("--netlist", action="append", required=True, help="netlist; partitions' netlists too")
    models.add_argument("--top", required=True)
    models.add_argument("--cells", action="append", default=[], help="Verilog models of kit cells and macros")
    models.add_argument("--alias", action="append", default=[], metavar="SUFFIX=MODEL_SUFFIX")
    models.add_argument("--out", required=True)

    figures = steps.add_parser("figures", help="read latency figures of a bench log")
    figures.add_argument("log")
    figures.add_argument("--pair", type=int, action="append", required=True, help="pair held to --cycles")
    figures.add_argument("--cycles", type=int, required=True)

    args = parser.parse_args()
    if args.step == "models":
        return write_models(args)
    return check_figures(args)


if __name__ == "__main__":
    sys.exit(main())
