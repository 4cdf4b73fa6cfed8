#!/usr/bin/env python3
"""Reference, netlist copy and job file for eqcheck of a placed netlist.

eqcheck refuses inputs in its working folder and paths through links, so the
inputs go one folder below the job, in in/, and the job is run from the real
path of the folder.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_ports(text, ports):
    """Netlist copy without the given output ports, which scan adds."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^\s*output\s+(\[\d+:\d+\]\s+)?{port}\s*;\s*\n", "", text, flags=re.M)
        if count != 1:
            sys.exit(f"make_job.py: no single declaration of {port}")
        text = re.sub(rf"^\s*assign\s+{port}(\[\d+\])?\s*=.*;\s*\n", "", text, flags=re.M)
        if re.search(rf"\b{port}\b", text):
            sys.exit(f"make_job.py: {port} is still used in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--params", default="")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", default="")
    parser.add_argument("--remove-ports", default="")
    parser.add_argument("--constants", default="")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(inputs)

    libs = args.libs.split()
    ports = args.remove_ports.split()

    # Reference from the RTL
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "findings.txt"), "--threads", str(args.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for param in args.params.split():
        command += ["-G", param]
    for port in ports:
        command += ["--remove-port", port]
    command += args.rtl.split()
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(folder, "ref.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode:
        sys.exit(f"make_job.py: reference failed, see {folder}/ref.log")

    # Netlist copy without the scan outputs
    with open(args.netlist) as source:
        text = source.read()
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(strip_ports(text, ports))

    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    constants = dict(item.split("=") for item in args.constants.split())
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: ['{args.clock}']",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
    ]
    if args.stages:
        lines.append("hints: ['in/stages']")
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
