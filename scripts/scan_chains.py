#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and writes the shift bench's inputs.

Each chain is followed from a bit of the scan input port through buffers,
inverters, assignments and the SI and output pins of the scan flops, into
and out of any partition whose netlist is given, to a bit of the scan output
port. The script fails on a fork, a break, a loop, a chain that ends on
another bit than it starts, or a scan flop on no chain. It then writes the
chain table for the bench, a harness that holds every other input, and
models of the cells that only differ from a kit model by their name.
"""

import argparse
import json
import re
import sys
from collections import defaultdict, deque

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class ChainFault(Exception):
    pass


def tokens_of(text):
    text = re.sub(r"`[^\n]*", " ", text)
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]


BLOCK_WORDS = {"endmodule", "specify", "endspecify", "primitive", "endprimitive", "table", "endtable"}


def statements(tokens):
    """Statements split at semicolons and at the keywords that open or close a block."""
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        elif token in BLOCK_WORDS:
            if current:
                yield current
            yield [token]
            current = []
        else:
            current.append(token)
    if current:
        yield current


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []
        self.primitives = []

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_range(tokens, position):
    """A [msb:lsb] at position, as (msb, lsb) and the position after it."""
    if position < len(tokens) and tokens[position] == "[":
        end = tokens.index("]", position)
        inside = tokens[position + 1:end]
        if len(inside) != 3 or inside[1] != ":":
            raise NetlistError(f"range not understood: {' '.join(inside)}")
        return (int(inside[0]), int(inside[2])), end + 1
    return None, position


def parse_expression(tokens, position):
    """One connection expression as a list of bit names, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        size, value = token.split("'")
        base = value[0].lower() if value[0] not in "sS" else value[1].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        if base != "b":
            number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
            digits = bin(number)[2:]
        width = int(size) if size else len(digits)
        digits = digits.rjust(width, "0")[-width:]
        return [f"'{digit}" for digit in digits], position + 1
    if token[0].isdigit():
        return [f"'{digit}" for digit in bin(int(token))[2:]], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        end = tokens.index("]", position)
        inside = tokens[position + 1:end]
        if len(inside) == 1:
            return [f"{name}[{inside[0]}]"], end + 1
        if len(inside) == 3 and inside[1] == ":":
            msb, lsb = int(inside[0]), int(inside[2])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], end + 1
        raise NetlistError(f"select not understood: {name}[{' '.join(inside)}]")
    return [("whole", name)], position


def parse_modules(path, keep_primitives=False):
    with open(path) as text:
        tokens = tokens_of(text.read())
    modules = {}
    module = None
    skipping = None
    for statement in statements(tokens):
        if not statement:
            continue
        head = statement[0]
        if skipping is not None:
            if head == skipping:
                skipping = None
            continue
        if head in ("specify", "primitive", "table"):
            skipping = "end" + head
            continue
        if head == "endmodule":
            if module is not None:
                modules[module.name] = module
                module = None
            continue
        if head == "module":
            module = Module(statement[1])
            module.ports = [token for token in statement[2:] if token not in ("(", ")", ",")]
            continue
        if module is None or head in ("reg", "supply0", "supply1", "parameter", "localparam"):
            continue
        if head in DIRECTIONS or head == "wire":
            position = 1
            while position < len(statement) and statement[position] in ("reg", "wire", "logic", "signed"):
                position += 1
            bus, position = parse_range(statement, position)
            for token in statement[position:]:
                if token in (",",):
                    continue
                if head in DIRECTIONS:
                    module.direction[token] = head
                if bus is not None:
                    module.range[token] = bus
            continue
        if keep_primitives:
            if head in ("buf", "not", "and", "or", "nand", "nor", "xor", "xnor"):
                module.primitives.append(head)
            continue
        if head == "assign":
            equal = statement.index("=")
            left, _ = parse_expression(statement, 1)
            right, _ = parse_expression(statement, equal + 1)
            module.assigns.append((left, right))
            continue
        if len(statement) >= 3 and "(" in statement and not head.startswith("$"):
            master = head
            position = 1
            if statement[position] == "#":
                depth = 0
                while True:
                    if statement[position] == "(":
                        depth += 1
                    elif statement[position] == ")":
                        depth -= 1
                        if depth == 0:
                            position += 1
                            break
                    position += 1
            name = statement[position]
            position += 1
            if statement[position] != "(":
                raise NetlistError(f"{path}: statement not understood: {' '.join(statement[:6])}")
            position += 1
            pins = {}
            while statement[position] != ")":
                if statement[position] == ",":
                    position += 1
                    continue
                if statement[position] != ".":
                    raise NetlistError(f"{path}: {name}: connections by position are not read")
                pin = statement[position + 1]
                if statement[position + 2] != "(":
                    raise NetlistError(f"{path}: {name}.{pin}: connection not understood")
                position += 3
                if statement[position] == ")":
                    pins[pin] = []
                    position += 1
                    continue
                bits, position = parse_expression(statement, position)
                if statement[position] != ")":
                    raise NetlistError(f"{path}: {name}.{pin}: connection not understood")
                pins[pin] = bits
                position += 1
            module.instances.append((master, name, pins))
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    return modules


def expand(module, bits):
    """Whole-name references expanded with the module's own declarations."""
    out = []
    for bit in bits:
        if isinstance(bit, tuple):
            out.extend(module.bits(bit[1]))
        else:
            out.append(bit)
    return out


class Design:
    def __init__(self, netlists, cells, scan_in, scan_out):
        self.netlists = netlists
        self.cells = cells
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.memo = {}
        self.graphs = {}

    def cell_kind(self, master):
        """buf, inv, scan flop (with its output pin), or other."""
        cell = self.cells.get(master)
        if cell is None:
            return ("other",)
        inputs = [port for port in cell.ports if cell.direction.get(port) == "input"]
        outputs = [port for port in cell.ports if cell.direction.get(port) == "output"]
        if "SI" in inputs and len(outputs) == 1:
            # A flop's QN carries the complement of what it took in.
            return ("flop", outputs[0], outputs[0].endswith("N"))
        if len(inputs) == 1 and len(outputs) == 1 and cell.primitives in (["buf"], ["not"]):
            return ("buf" if cell.primitives == ["buf"] else "inv", inputs[0], outputs[0])
        return ("other",)

    def graph(self, name):
        if name in self.graphs:
            return self.graphs[name]
        module = self.netlists[name]
        loads = defaultdict(list)
        flops = {}
        children = {}
        for left, right in module.assigns:
            left = expand(module, left)
            right = expand(module, right)
            if len(left) != len(right):
                raise NetlistError(f"{name}: assignment of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                loads[source].append(("wire", target, 0))
        for master, instance, pins in module.instances:
            if master in self.netlists:
                child = self.netlists[master]
                connection = {}
                for pin, bits in pins.items():
                    bits = expand(module, bits)
                    port_bits = child.bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise NetlistError(f"{name}: {instance}.{pin} has {len(bits)} bits for {len(port_bits)}")
                    for port_bit, net in zip(port_bits, bits):
                        connection[port_bit] = net
                        if pin == self.scan_in:
                            loads[net].append(("child", (instance, port_bit), 0))
                children[instance] = (master, connection)
                continue
            kind = self.cell_kind(master)
            if kind[0] == "flop":
                si = expand(module, pins.get("SI", []))
                output = expand(module, pins.get(kind[1], []))
                flops[instance] = (output[0] if output else None, kind[2])
                if si:
                    loads[si[0]].append(("flop", instance, 0))
            elif kind[0] in ("buf", "inv"):
                source = expand(module, pins.get(kind[1], []))
                target = expand(module, pins.get(kind[2], []))
                if source and target:
                    loads[source[0]].append(("wire", target[0], 1 if kind[0] == "inv" else 0))
        result = (loads, flops, children, set(module.bits(self.scan_out)) if self.scan_out in module.direction else set())
        self.graphs[name] = result
        return result

    def follow(self, name, net):
        """Every chain element that a net reaches through wires, with the inversions on the way."""
        loads, _, _, outputs = self.graph(name)
        found = []
        seen = {net: 0}
        queue = deque([net])
        while queue:
            current = queue.popleft()
            parity = seen[current]
            if current in outputs and current != net:
                found.append(("port", current, parity))
                continue
            for kind, target, invert in loads.get(current, []):
                if kind == "wire":
                    if target not in seen:
                        seen[target] = parity ^ invert
                        queue.append(target)
                else:
                    found.append((kind, target, parity))
        return found

    def trace(self, name, start):
        """Flops in shift order, inversions and the output bit, from one input bit."""
        key = (name, start)
        if key in self.memo:
            return self.memo[key]
        _, flops, children, _ = self.graph(name)
        order = []
        visited = set()
        parity = 0
        net = start
        where = f"{name} {start}"
        while True:
            found = self.follow(name, net)
            if not found:
                raise ChainFault(f"{name}: chain from {start} breaks after {where}")
            if len(found) > 1:
                listed = ", ".join(str(item[1]) for item in found[:4])
                raise ChainFault(f"{name}: chain from {start} forks after {where} into {listed}")
            kind, target, invert = found[0]
            parity ^= invert
            if kind == "port":
                result = (order, parity, target)
                self.memo[key] = result
                return result
            if kind == "flop":
                if target in visited:
                    raise ChainFault(f"{name}: chain from {start} loops at {target}")
                visited.add(target)
                order.append(target)
                output, inverting = flops[target]
                if output is None:
                    raise ChainFault(f"{name}: {target} drives no net")
                parity ^= int(inverting)
                net = output
                where = target
                continue
            instance, port_bit = target
            master, connection = children[instance]
            inner, inner_parity, out_bit = self.trace(master, port_bit)
            order.extend(f"{instance}/{flop}" for flop in inner)
            parity ^= inner_parity
            if out_bit not in connection:
                raise ChainFault(f"{name}: {instance}.{out_bit} is not connected")
            net = connection[out_bit]
            where = f"{instance}.{out_bit}"

    def count_flops(self, name):
        _, flops, children, _ = self.graph(name)
        return len(flops) + sum(self.count_flops(master) for master, _ in children.values())


def read_cells(paths):
    cells = {}
    for path in paths:
        cells.update(parse_modules(path, keep_primitives=True))
    return cells


def alias_models(used, cells, suffixes):
    """Verilog of cells named like a model but for a suffix, each a wrapper of that model."""
    text = []
    missing = []
    for master in sorted(used):
        if master in cells:
            continue
        model = None
        for old, new in suffixes:
            if master.endswith(old) and master[:-len(old)] + new in cells:
                model = cells[master[:-len(old)] + new]
                break
        if model is None:
            missing.append(master)
            continue
        ports = model.ports
        text.append(f"module {master} ({', '.join(ports)});")
        for port in ports:
            bus = model.range.get(port)
            width = f" [{bus[0]}:{bus[1]}]" if bus else ""
            text.append(f"    {model.direction[port]}{width} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        text.append(f"    {model.name} model ({connections});")
        text.append("endmodule")
        text.append("")
        cells[master] = model
    return "\n".join(text), missing


def harness(top, clock, holds, scan_in, scan_out, chains):
    lines = [f"module scan_harness (input clk, input [{chains - 1}:0] scan_in, output [{chains - 1}:0] scan_out);"]
    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        if port == clock:
            connections.append(f".{port}(clk)")
        elif port == scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == scan_out:
            connections.append(f".{port}(scan_out)")
        elif port in holds:
            connections.append(f".{port}({len(top.bits(port))}'d{holds[port]})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"    {top.name} dut (")
    lines.append(",\n".join(f"        {item}" for item in connections))
    lines.append("    );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist; partitions' netlists too")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", default=[], help="Verilog models of kit cells and macros")
    parser.add_argument("--alias", action="append", default=[], metavar="SUFFIX=MODEL_SUFFIX",
                        help="a cell ending in SUFFIX behaves as the model ending in MODEL_SUFFIX")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held during shift; every other input is held at 0")
    parser.add_argument("--log", help="stitching log with one line per chain")
    parser.add_argument("--log-pattern", help="regular expression with groups chain and flops")
    parser.add_argument("--out", required=True, help="folder for the chain table, harness and cell models")
    args = parser.parse_args()

    try:
        netlists = {}
        for path in args.netlist:
            netlists.update(parse_modules(path))
        if args.top not in netlists:
            raise NetlistError(f"no module {args.top} in {', '.join(args.netlist)}")
        cells = read_cells(args.cells)
        for name in netlists:
            cells.pop(name, None)
        top = netlists[args.top]
        for port in (args.clock, args.scan_in, args.scan_out):
            if port not in top.direction:
                raise NetlistError(f"{args.top} has no port {port}")
        holds = {}
        for entry in args.hold:
            port, value = entry.split("=", 1)
            if top.direction.get(port) != "input":
                raise NetlistError(f"{args.top} has no input {port} to hold")
            holds[port] = int(value)

        used = {master for module in netlists.values() for master, _, _ in module.instances
                if master not in netlists}
        suffixes = [tuple(entry.split("=", 1)) for entry in args.alias]
        aliases, missing = alias_models(used, cells, suffixes)
        if missing:
            raise NetlistError(f"no model for {len(missing)} cells: {', '.join(missing[:8])}")

        design = Design(netlists, cells, args.scan_in, args.scan_out)
        inputs = top.bits(args.scan_in)
        outputs = top.bits(args.scan_out)
        chains = []
        for index, start in enumerate(reversed(inputs)):
            order, parity, end = design.trace(args.top, start)
            expected = list(reversed(outputs))[index]
            if end != expected:
                raise ChainFault(f"chain from {start} ends on {end}, not on {expected}")
            chains.append({"chain": index, "in": start, "out": end, "length": len(order),
                           "inverts": parity, "first": order[:1], "last": order[-1:], "flops": order})
        total = design.count_flops(args.top)
    except ChainFault as fault:
        print(f"scan chains: FAIL: {fault}")
        return 1
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print(f"scan chains: cannot run: {error}")
        return 1

    failed = False
    on_chains = sum(chain["length"] for chain in chains)
    members = [flop for chain in chains for flop in chain["flops"]]
    if len(set(members)) != len(members):
        print("scan chains: a flop stands on two chains")
        failed = True
    if on_chains != total:
        print(f"scan chains: {total} scan flops, {on_chains} on chains")
        failed = True
    for chain in chains:
        if chain["length"] == 0:
            print(f"scan chains: chain {chain['chain']} holds no flop")
            failed = True

    if args.log:
        if not args.log_pattern:
            print("scan chains: cannot run: --log needs --log-pattern")
            return 1
        try:
            with open(args.log) as text:
                logged = {int(match.group("chain")): int(match.group("flops"))
                          for match in re.finditer(args.log_pattern, text.read(), flags=re.M)}
        except (OSError, IndexError, re.error) as error:
            print(f"scan chains: cannot run: {error}")
            return 1
        if not logged:
            print(f"scan chains: cannot run: no chain lengths in {args.log}")
            return 1
        for chain_index, flops in sorted(logged.items()):
            if chain_index >= len(chains):
                print(f"scan chains: {args.log} names chain {chain_index}, which the netlist lacks")
                failed = True
            elif chains[chain_index]["length"] != flops:
                print(f"scan chains: chain {chain_index} holds {chains[chain_index]['length']} flops, "
                      f"{args.log} says {flops}")
                failed = True

    with open(f"{args.out}/chains.json", "w") as text:
        json.dump(chains, text)
    with open(f"{args.out}/cell_aliases.v", "w") as text:
        text.write(aliases)
    with open(f"{args.out}/scan_harness.v", "w") as text:
        text.write(harness(top, args.clock, holds, args.scan_in, args.scan_out, len(chains)))
    with open(f"{args.out}/scan_chains.svh", "w") as text:
        text.write(f"localparam int CHAINS = {len(chains)};\n")
        text.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};\n")
        text.write("localparam bit INVERTS [CHAINS] = '{" + ", ".join(str(c["inverts"]) for c in chains) + "};\n")

    print(f"scan chains of {args.top}: {len(chains)} chains, {on_chains} of {total} scan flops")
    print(f"{'chain':>5} {'flops':>6} {'inverts':>7}  first and last flop")
    for chain in chains:
        ends = " ... ".join(chain["first"] + chain["last"])
        print(f"{chain['chain']:5d} {chain['length']:6d} {chain['inverts']:7d}  {ends}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
