#!/usr/bin/env python3
"""Top SPEF with the partitions' port nets joined in, for flat timing."""

import argparse
import re
import sys

UNITS = {"NS": 1e-9, "PS": 1e-12, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}
NAMED = re.compile(r"^\*(\d+)(.*)$")


def parse_units(lines):
    units = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] in ("*C_UNIT", "*R_UNIT", "*T_UNIT"):
            units[words[0]] = float(words[1]) * UNITS[words[2]]
    return units


def read_spef(path):
    """Header lines, name map, ports section and the nets, each as a list of lines."""
    header, names, ports, nets = [], {}, [], []
    section = "header"
    with open(path) as spef:
        for line in spef:
            line = line.rstrip("\n")
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                section = "net"
                nets.append([line])
                continue
            if section == "header":
                header.append(line)
            elif section == "names":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0][1:]] = words[1]
            elif section == "ports":
                if line.strip():
                    ports.append(line)
            elif section == "net":
                nets[-1].append(line)
    return header, names, ports, nets


def resolve(token, names):
    match = NAMED.match(token)
    if match and match.group(1) in names:
        return names[match.group(1)] + match.group(2)
    return token


def net_sections(lines, names):
    """Name, total cap, connections, caps and resistors of one D_NET."""
    words = lines[0].split()
    name, total = resolve(words[1], names), float(words[2])
    conn, caps, resistors = [], [], []
    section = None
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
            continue
        if words[0] == "*END":
            break
        if section == "*CONN":
            conn.append([words[0], resolve(words[1], names)] + words[2:])
        elif section == "*CAP":
            caps.append([resolve(word, names) for word in words[1:-1]] + [float(words[-1])])
        elif section == "*RES":
            resistors.append([resolve(words[1], names), resolve(words[2], names), float(words[3])])
    return name, total, conn, caps, resistors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="SPEF of the top")
    parser.add_argument("--bank", required=True, help="SPEF of the partition")
    parser.add_argument("--instance-pattern", default=r"u_bank\d+", help="names of the partition instances")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    bank_header, bank_names, bank_ports, bank_nets = read_spef(args.bank)
    top_header, top_names, top_ports, top_nets = read_spef(args.top)
    bank_units, top_units = parse_units(bank_header), parse_units(top_header)
    for key in ("*C_UNIT", "*R_UNIT"):
        if key not in bank_units or key not in top_units:
            sys.exit(f"flat_spef: no {key} in both SPEF headers")
    cap_scale = bank_units["*C_UNIT"] / top_units["*C_UNIT"]
    res_scale = bank_units["*R_UNIT"] / top_units["*R_UNIT"]

    # Port nets of the partition, by port name
    port_nets = {}
    for lines in bank_nets:
        name, total, conn, caps, resistors = net_sections(lines, bank_names)
        ports = [entry[1] for entry in conn if entry[0] == "*P"]
        if len(ports) == 1:
            port_nets[ports[0]] = (name, total, conn, caps, resistors)
    if not port_nets:
        sys.exit("flat_spef: the partition's SPEF has no port nets")

    # The timer keeps one parasitic network for a net that crosses into a
    # partition, so whichever SPEF is read last would leave the other side
    # unannotated. Every top net at a partition pin therefore takes the
    # partition's wiring behind that pin, under the instance's name.
    instance_pin = re.compile(r"^(" + args.instance_pattern + r"):(\S+)$")
    joined = 0
    with open(args.out, "w") as out:
        for line in top_header:
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for line in top_ports:
            words = line.split()
            out.write(" ".join([resolve(words[0], top_names)] + words[1:]) + "\n")

        for lines in top_nets:
            name, total, conn, caps, resistors = net_sections(lines, top_names)
            offset = 1000000
            for entry in list(conn):
                match = instance_pin.match(entry[1]) if entry[0] == "*I" else None
                if not match or match.group(2) not in port_nets:
                    continue
                instance, port = match.groups()
                bank_net, bank_total, bank_conn, bank_caps, bank_resistors = port_nets[port]
                own_pins = {pin[1] for pin in bank_conn}

                def rename(node):
                    if node == port:
                        return entry[1]
                    if node in own_pins:
                        return f"{instance}/{node}"
                    stem, _, index = node.rpartition(":")
                    if stem == bank_net and index.isdigit():
                        return f"{name}:{offset + int(index)}"
                    return f"{instance}/{node}"

                def own(node):
                    stem = node.rpartition(":")[0]
                    return node == port or node in own_pins or stem == bank_net

                for pin in bank_conn:
                    if pin[0] == "*I":
                        conn.append(["*I", f"{instance}/{pin[1]}"] + pin[2:])
                # Coupling to the partition's other nets is taken as ground cap,
                # as the timer does with coupling that it does not keep.
                for cap in bank_caps:
                    node = cap[0] if own(cap[0]) or len(cap) == 2 else cap[1]
                    caps.append([rename(node), cap[-1] * cap_scale])
                for first, second, value in bank_resistors:
                    resistors.append([rename(first), rename(second), value * res_scale])
                total += bank_total * cap_scale
                offset += 1000000
                joined += 1

            out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
            for pin in conn:
                out.write(" ".join(pin) + "\n")
            out.write("*CAP\n")
            for number, cap in enumerate(caps, 1):
                out.write(f"{number} {' '.join(cap[:-1])} {cap[-1]:.6g}\n")
            out.write("*RES\n")
            for number, (first, second, value) in enumerate(resistors, 1):
                out.write(f"{number} {first} {second} {value:.6g}\n")
            out.write("*END\n")

    print(f"flat_spef: {len(top_nets)} top nets, {joined} partition pins joined with "
          f"{len(port_nets)} port nets of the partition")
    if not joined:
        sys.exit("flat_spef: no top net reaches a partition pin")


if __name__ == "__main__":
    main()
