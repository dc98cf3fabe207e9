import collections
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
CELL_LIB = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class NetlistError(Exception):
    pass


def pin_directions(path=CELL_LIB):
    directions = collections.defaultdict(dict)
    functions = collections.defaultdict(dict)
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and cell and pin:
            directions[cell][pin] = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    return directions, functions


def clean(net):
    return net.strip()


class Netlist:
    """A flat gate-level netlist as the router writes it: one module, named connections."""

    def __init__(self, path, directions):
        text = open(path).read()
        self.cells = {}
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        self.directions = directions
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            pins = {pin: clean(net) for pin, net in CONNECTION.findall(body)}
            self.cells[name] = (master, pins)
        for name, (master, pins) in self.cells.items():
            known = directions.get(master)
            for pin, net in pins.items():
                direction = known.get(pin) if known else None
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.sinks[net].append((name, pin))
        if not self.cells:
            raise NetlistError(f"no instances read from {path}")

    def master(self, name):
        return self.cells[name][0]

    def pins(self, name):
        return self.cells[name][1]

    def output_net(self, name):
        master, pins = self.cells[name]
        nets = [net for pin, net in pins.items() if self.directions[master].get(pin) == "output"]
        if len(nets) != 1:
            raise NetlistError(f"{name} ({master}) has {len(nets)} outputs")
        return nets[0]

    def find(self, pattern):
        found = [name for name in self.cells if re.search(pattern, name)]
        if not found:
            raise NetlistError(f"no instance matches {pattern}")
        return found

    def only(self, pattern):
        found = self.find(pattern)
        if len(found) != 1:
            raise NetlistError(f"{len(found)} instances match {pattern}: {found[:4]}")
        return found[0]


def is_register(master):
    return bool(re.match(r"sg13g2_s?df|sg13g2_dll|sg13g2_\w*lgcp|RM_", master))


def is_repeater(master):
    return bool(re.match(r"sg13g2_(buf|inv)_\d+$", master))


def def_placement(path):
    """Instance name -> (x, y) in database units, from a DEF's COMPONENTS."""
    places = {}
    units = None
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)), int(match.group(4)))
    if not places or units is None:
        raise NetlistError(f"no placed components or units in {path}")
    return places, units


def verilog_to_def(name):
    """An instance name as the netlist escapes it, as the DEF and the database spell it."""
    return name[1:] if name.startswith("\\") else name


# LOGIC EVALUATION
def liberty_expression(function):
    """A Liberty function as a Python expression over pin names, on 0 and 1."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        text = exclusive()
        while peek() == "+":
            take()
            text = f"({text} | {exclusive()})"
        return text

    def exclusive():
        text = both()
        while peek() == "^":
            take()
            text = f"({text} ^ {both()})"
        return text

    def both():
        text = unary()
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            text = f"({text} & {unary()})"
        return text

    def unary():
        if peek() == "!":
            take()
            return f"(1 ^ {unary()})"
        token = take()
        if token == "(":
            text = either()
            if take() != ")":
                raise NetlistError(f"unbalanced function {function}")
            return text
        return token

    text = either()
    if position[0] != len(tokens):
        raise NetlistError(f"unread tokens in function {function}")
    return compile(text, function, "eval")


class Evaluator:
    """Evaluates nets of a netlist from values given at its registers' outputs and ports."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.code = {}
        for master, pins in functions.items():
            for pin, function in pins.items():
                if function not in ("IQ", "IQN") and "IQ" not in function:
                    self.code[(master, pin)] = liberty_expression(function)

    def value(self, net, leaves, memo):
        if net in leaves:
            return leaves[net]
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return 1
        driver = self.netlist.drivers.get(net)
        if driver is None:
            raise NetlistError(f"{net} has no driver and no value")
        cell, pin = driver
        master, pins = self.netlist.cells[cell]
        code = self.code.get((master, pin))
        if code is None:
            raise NetlistError(f"{net}: {master}/{pin} is not combinational")
        scope = {name: self.value(input_net, leaves, memo) for name, input_net in pins.items()
                 if self.netlist.directions[master].get(name) == "input"}
        result = eval(code, {}, scope) & 1
        memo[net] = result
        return result

    def support(self, net, limit=5000):
        """The register outputs and ports that a net depends on."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.drivers.get(current)
            if driver is None:
                found.add(current)
                continue
            cell, pin = driver
            master, pins = self.netlist.cells[cell]
            if (master, pin) not in self.code:
                found.add(current)
                continue
            for name, input_net in pins.items():
                if self.netlist.directions[master].get(name) == "input":
                    stack.append(input_net)
            if len(seen) > limit:
                raise NetlistError(f"the cone of {net} is larger than {limit} nets")
        return found


def holds_complement(name):
    """A register that resets to 1 is built from a reset-to-0 flop holding the complement."""
    return bool(re.search(r"\$_S?DFFE?_[PN][PN]1", name))
