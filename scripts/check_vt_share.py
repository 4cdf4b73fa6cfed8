#!/usr/bin/env python3
"""Share of each threshold voltage among the cells of a placed or routed level."""

import argparse
import re
import sys

# Taps, fillers, decaps and end caps have no choice of threshold, so they
# stay out of the count, which keeps the share as strict as it can be.
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL", "TIEHIGH", "TIELOW")


def read_lef_classes(path):
    classes = {}
    macro = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro is not None:
                classes[macro] = words[1:]
                macro = None
    if not classes:
        raise ValueError(f"{path}: no MACRO with a CLASS")
    return classes


def def_masters(path):
    """Master of every component in a DEF."""
    masters = []
    declared = None
    inside = False
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                inside = False
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            if len(parts) < 3 or parts[0] != "-":
                raise ValueError(f"{path}: component not understood: {statement.strip()}")
            masters.append(parts[2])
            statement = ""
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if inside:
        raise ValueError(f"{path}: COMPONENTS section not closed")
    if len(masters) != declared:
        raise ValueError(f"{path}: COMPONENTS declares {declared}, {len(masters)} read")
    return masters


def netlist_masters(path, top):
    """Master of every instance in the top module of a structural netlist."""
    with open(path) as text:
        source = re.sub(r"//[^\n]*|/\*.*?\*/", "", text.read(), flags=re.S)
    modules = re.findall(r"\bmodule\s+([^\s(;]+)\s*(\([^;]*\))?\s*;(.*?)\bendmodule\b", source, flags=re.S)
    bodies = {name: body for name, _, body in modules}
    if top not in bodies:
        raise ValueError(f"{path}: no module {top}")
    masters = []
    keywords = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "reg"}
    for statement in bodies[top].split(";"):
        words = statement.split()
        if not words or words[0] in keywords:
            continue
        if len(words) < 2 or "(" not in statement:
            raise ValueError(f"{path}: statement not understood: {statement.strip()[:80]}")
        masters.append(words[0])
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="placed or routed DEF")
    parser.add_argument("--netlist", help="structural netlist, in place of a DEF")
    parser.add_argument("--top", help="top module of the netlist")
    parser.add_argument("--vt", action="append", default=[], metavar="NAME=LEF",
                        help="cell LEF of one threshold voltage, once for each")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF of macros and partitions, which are not counted")
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=PCT",
                        help="largest share of a threshold voltage, in percent of the counted cells")
    parser.add_argument("--level", default="design", help="name printed with the result")
    args = parser.parse_args()

    if bool(args.def_path) == bool(args.netlist):
        parser.error("give either --def or --netlist")
    if args.netlist and not args.top:
        parser.error("--netlist needs --top")
    if not args.vt or not args.limit:
        parser.error("give --vt and --limit")

    try:
        flavor_of = {}
        physical = set()
        for entry in args.vt:
            name, path = entry.split("=", 1)
            for master, words in read_lef_classes(path).items():
                flavor_of[master] = name
                if words[:1] == ["CORE"] and any(word in PHYSICAL_CLASSES for word in words[1:]):
                    physical.add(master)
        macros = set()
        for path in args.macro_lef:
            macros.update(read_lef_classes(path))
        limits = {}
        for entry in args.limit:
            name, value = entry.split("=", 1)
            limits[name] = float(value)
        if args.def_path:
            masters = def_masters(args.def_path)
            source = args.def_path
        else:
            masters = netlist_masters(args.netlist, args.top)
            source = args.netlist
    except (OSError, ValueError) as error:
        print(f"vt share: cannot run: {error}")
        return 1

    unknown = set(limits) - {entry.split("=", 1)[0] for entry in args.vt}
    if unknown:
        print(f"vt share: cannot run: no LEF for {', '.join(sorted(unknown))}")
        return 1

    counts = {entry.split("=", 1)[0]: 0 for entry in args.vt}
    skipped_physical = 0
    skipped_macros = 0
    strangers = {}
    for master in masters:
        if master in physical:
            skipped_physical += 1
        elif master in flavor_of:
            counts[flavor_of[master]] += 1
        elif master in macros:
            skipped_macros += 1
        else:
            strangers[master] = strangers.get(master, 0) + 1

    if strangers:
        listed = ", ".join(f"{name} ({count})" for name, count in sorted(strangers.items()))
        print(f"vt share: cannot run: cells in no LEF given: {listed}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt share: cannot run: no cells counted in {source}")
        return 1

    print(f"vt share of {args.level} in {source}")
    print(f"{'vt':8} {'cells':>8} {'share %':>8} {'limit %':>8}")
    failed = False
    for name, count in counts.items():
        share = 100.0 * count / total
        limit = limits.get(name)
        verdict = ""
        if limit is not None and share > limit:
            verdict = "  over"
            failed = True
        limit_text = f"{limit:8.1f}" if limit is not None else f"{'-':>8}"
        print(f"{name:8} {count:8d} {share:8.2f} {limit_text}{verdict}")
    print(f"{'counted':8} {total:8d}")
    print(f"not counted: {skipped_physical} taps, fillers and decaps, {skipped_macros} macros")
    print(f"vt share {args.level}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
