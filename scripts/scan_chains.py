#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port name -> (direction, msb, lsb) or (direction, None, None)
        self.ranges = {}         # any declared vector -> (msb, lsb)
        self.instances = []      # (master, name, {pin: net})
        self.assigns = []        # (lhs, rhs)


# NETLIST READING
def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        token = self.items[self.position]
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def reference(self):
        # a net, a bit of a vector, a constant or nothing
        token = self.peek()
        if token in (")", ","):
            return None
        if "'" in token:
            self.take()
            return "const:" + token
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = self.take()
            if self.peek() == ":":
                raise NetlistError(f"{self.path}: part select of {name} is not read")
            self.take("]")
            name = f"{name}[{msb}]"
        return name

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = [self.reference()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.reference())
            self.take("}")
            return parts
        return [self.reference()]

    def declaration(self, module, kind):
        msb = lsb = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = self.name()
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                module.ports[name] = (kind, msb, lsb)
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(module, token)
            elif token == "assign":
                self.take()
                lhs = self.expression()
                self.take("=")
                rhs = self.expression()
                self.take(";")
                if len(lhs) != len(rhs):
                    raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(lhs, rhs))
            else:
                master = self.name()
                if self.peek() == "#":
                    raise NetlistError(f"{self.path}: parameters of {master} are not read")
                instance = self.name()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    pins[pin] = self.expression()
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((master, instance, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
            elif token.startswith("`"):
                continue
            else:
                raise NetlistError(f"{self.path}: '{token}' outside a module")
        return found


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read(), path).modules()


# CHAIN TRACING
class Chains:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks     # master -> {scan_in bit: (scan_out bit, length, inversions)}
        self.loads = {}          # net -> [(kind, data)]
        self.scan_flops = 0
        self.own = 0             # flops of this module met on its chains
        for lhs, rhs in module.assigns:
            self.loads.setdefault(rhs, []).append(("wire", (lhs, 0)))
        for master, name, pins in module.instances:
            if master in blocks:
                for pin, nets in pins.items():
                    for bit, net in self.bits(master, pin, nets):
                        if net and (pin, bit) in blocks[master]:
                            self.loads.setdefault(net, []).append(("block", (master, name, pins, bit)))
                continue
            if SCAN_FLOP.match(master):
                self.scan_flops += 1
                scd = pins.get("SCD", [None])[0]
                if scd:
                    output, invert = (pins["Q"][0], 0) if pins.get("Q", [None])[0] else (pins.get("Q_N", [None])[0], 1)
                    self.loads.setdefault(scd, []).append(("flop", (name, output, invert)))
                continue
            for pattern, output_pin, invert in ((BUFFER, "X", 0), (INVERTER, "Y", 1)):
                if pattern.match(master) and pins.get("A", [None])[0]:
                    self.loads.setdefault(pins["A"][0], []).append(("wire", (pins.get(output_pin, [None])[0], invert)))

    def bits(self, master, pin, nets):
        if len(nets) == 1 and (pin, None) in self.blocks[master]:
            return [(None, nets[0])]
        return [(len(nets) - 1 - index, net) for index, net in enumerate(nets)]

    def next_links(self, start):
        # nets reached from start through buffers, inverters and assigns, with their parity
        found = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            found.append((net, parity))
            for kind, data in self.loads.get(net, []):
                if kind == "wire":
                    stack.append((data[0], parity ^ data[1]))
        return found

    def trace(self, port_in, port_out):
        length = 0
        inversions = 0
        net = port_in
        flops = set()
        while True:
            steps = []
            for reached, parity in self.next_links(net):
                if reached == port_out:
                    steps.append(("end", None, parity))
                elif re.match(r"^(tp_)?scan_out\[\d+\]$", reached) and reached in self.port_bits():
                    steps.append(("wrong", reached, parity))
                for kind, data in self.loads.get(reached, []):
                    if kind in ("flop", "block"):
                        steps.append((kind, data, parity))
            if len(steps) != 1:
                where = "the input port" if net == port_in else f"net {net}"
                if not steps:
                    raise NetlistError(f"{port_in}: chain cut after {length} flops, nothing continues from {where}")
                names = ", ".join(step[1][1] if step[0] in ("flop", "block") else str(step[1] or port_out) for step in steps)
                raise NetlistError(f"{port_in}: chain forks after {length} flops, at {where}: {names}")
            kind, data, parity = steps[0]
            inversions += parity
            if kind == "end":
                return length, inversions % 2
            if kind == "wrong":
                raise NetlistError(f"{port_in}: chain ends on {data}, not on {port_out}")
            if kind == "flop":
                name, output, invert = data
                if name in flops:
                    raise NetlistError(f"{port_in}: chain loops at {name}")
                flops.add(name)
                self.own += 1
                length += 1
                inversions += invert
                net = output
            else:
                master, name, pins, bit = data
                entry = self.blocks[master][("scan_in", bit)]
                if entry is None:
                    raise NetlistError(f"{port_in}: chain runs into {name} scan_in[{bit}], whose own chain is broken")
                out_bit, block_length, block_inversions = entry
                length += block_length
                inversions += block_inversions
                nets = pins.get("scan_out")
                if nets is None:
                    raise NetlistError(f"{port_in}: {name} has no scan_out connection")
                net = dict(self.bits(master, "scan_out", nets)).get(out_bit)
            if net is None:
                raise NetlistError(f"{port_in}: chain cut after {length} flops, an output is unconnected")

    def port_bits(self):
        result = set()
        for name, (direction, msb, lsb) in self.module.ports.items():
            if msb is None:
                result.add(name)
            else:
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    result.add(f"{name}[{bit}]")
        return result


def chain_table(module, prefix, blocks):
    direction, msb, lsb = module.ports.get(prefix + "scan_in", (None, None, None))
    if msb is None:
        raise NetlistError(f"{module.name} has no {prefix}scan_in vector")
    chains = Chains(module, blocks)
    table = {}
    errors = []
    for bit in range(min(msb, lsb), max(msb, lsb) + 1):
        try:
            table[bit] = chains.trace(f"{prefix}scan_in[{bit}]", f"{prefix}scan_out[{bit}]")
        except NetlistError as error:
            errors.append(str(error))
            table[bit] = None
    if not errors and chains.own != chains.scan_flops:
        errors.append(f"{module.name}: {chains.scan_flops - chains.own} of {chains.scan_flops} scan flops are on no chain")
    return table, errors, chains.scan_flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="the partition's netlist")
    parser.add_argument("--top", help="the top's netlist, whose partitions take their chains from --partition")
    parser.add_argument("--partition-module", default="subarray_corr")
    parser.add_argument("--top-module", default="compass_acq")
    args = parser.parse_args()

    try:
        part_modules = read_netlist(args.partition)
        if args.partition_module not in part_modules:
            raise NetlistError(f"{args.partition} has no module {args.partition_module}")
        part_table, errors, flops = chain_table(part_modules[args.partition_module], "", {})
        level = "partition"
        table = part_table
        if args.top:
            top_modules = read_netlist(args.top)
            if args.top_module not in top_modules:
                raise NetlistError(f"{args.top} has no module {args.top_module}")
            block = {("scan_in", bit): (bit, *entry) if entry else None for bit, entry in part_table.items()}
            table, errors, flops = chain_table(top_modules[args.top_module], "tp_", {args.partition_module: block})
            level = "top"
    except (OSError, NetlistError) as error:
        print(f"TRACE FAIL {error}")
        return 1

    for bit, entry in sorted(table.items()):
        if entry:
            print(f"chain {bit} {entry[0]} {entry[1]}")
        else:
            print(f"chain {bit} -1 0")
    on_chains = sum(entry[0] for entry in table.values() if entry)
    print(f"# {level}: {flops} scan flops of its own, {on_chains} flops on its chains")
    for error in errors:
        print(f"TRACE FAIL {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
