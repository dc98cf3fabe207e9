import fnmatch
import json
import re
import sys

def fail(message):
    print(f"MITER FAIL {message}", file=sys.stderr)
    sys.exit(1)


def local(name):
    return re.sub(r"\W", "_", name)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def width(bits):
    return f"[{len(bits) - 1}:0] " if len(bits) > 1 else ""


# MITER TOP
# Both copies take the same ports and the same free SRAM read data. Every
# output and every SRAM pin that the macro acts on must agree.
def miter_top(side_json, invariants):
    ports = json.load(open(side_json))["modules"]["gold"]["ports"]
    macros = {}
    for name in ports:
        if ".u_macro." in name:
            instance, pin = name.rsplit(".", 1)
            macros.setdefault(instance, set()).add(pin)
    invariant_text = open(invariants).read() if invariants != "-" else ""

    shared = [name for name, port in ports.items() if port["direction"] == "input"]
    lines = ["module miter ("]
    lines.append(",\n".join(f"    input {width(ports[name]['bits'])}{local(name)}" for name in shared))
    lines.append(");")
    lines.append("")
    for side in ("gold", "gate"):
        for name, port in ports.items():
            if port["direction"] == "output":
                lines.append(f"    wire {width(port['bits'])}{side}_{local(name)};")
    for side in ("gold", "gate"):
        connections = []
        for name, port in ports.items():
            net = local(name) if port["direction"] == "input" else f"{side}_{local(name)}"
            connections.append(f"        .{escaped(name)}({net})")
        lines.append("")
        lines.append(f"    {side} {side} (")
        lines.append(",\n".join(connections))
        lines.append("    );")

    lines.append("")
    lines.append("    // RESET IN THE FIRST CYCLE")
    lines.append("    always @* if ($initstate) assume (!rst_n);")

    lines.append("")
    lines.append("    // PARTITION OUTPUTS")
    netnames = json.load(open(side_json))["modules"]["gold"]["netnames"]
    for name, port in ports.items():
        if port["direction"] == "output" and "partition_port" in netnames[name]["attributes"]:
            lines.append(f"    port_{local(name)}: assert property (gold_{local(name)} == gate_{local(name)});")

    # The macro model reads the BIST pins while BIST_EN is high, acts only on
    # MEN, takes the address, WEN and REN only with MEN, and the data and
    # mask only with a write.
    expected = {"A_CLK", "A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_DLY", "A_DOUT", "A_BM",
                "A_BIST_CLK", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR",
                "A_BIST_DIN", "A_BIST_BM"}
    expected |= {"B" + pin[1:] for pin in expected}
    for instance, pins in sorted(macros.items()):
        if pins != expected:
            fail(f"{instance} has pins {sorted(pins ^ expected)} that the miter does not know")
        name = local(instance)
        lines.append("")
        lines.append(f"    // SRAM {instance}")
        for side in ("gold", "gate"):
            for access in "AB":
                pin = lambda suffix: f"{side}_{name}_{access}_{suffix}"
                for signal in ("MEN", "WEN", "REN", "ADDR", "DIN", "BM"):
                    lines.append(f"    wire [{'7' if signal == 'ADDR' else '31' if signal in ('DIN', 'BM') else '0'}:0] "
                                 f"{side}_{name}_{access}_{signal.lower()} = {pin('BIST_EN')} ? "
                                 f"{pin('BIST_' + signal)} : {pin(signal)};")
        for access in "AB":
            gold = lambda suffix: f"gold_{name}_{access}_{suffix}"
            gate = lambda suffix: f"gate_{name}_{access}_{suffix}"
            label = f"sram_{name}_{access}"
            lines.append(f"    {label}_clk: assert property ({gold('CLK')} == {gate('CLK')} && "
                         f"{gold('BIST_CLK')} == {gate('BIST_CLK')} && {gold('DLY')} == {gate('DLY')});")
            lines.append(f"    {label}_bist_en: assert property ({gold('BIST_EN')} == {gate('BIST_EN')});")
            lines.append(f"    {label}_men: assert property ({gold('men')} == {gate('men')});")
            lines.append(f"    {label}_access: assert property (!{gold('men')} || ({gold('wen')} == {gate('wen')} && "
                         f"{gold('ren')} == {gate('ren')} && {gold('addr')} == {gate('addr')}));")
            lines.append(f"    {label}_write: assert property (!({gold('men')} && {gold('wen')}) || "
                         f"({gold('bm')} == {gate('bm')} && ({gold('din')} & {gold('bm')}) == ({gate('din')} & {gate('bm')})));")

    if invariant_text:
        lines.append("")
        lines.append(invariant_text.rstrip())
    lines.append("")
    lines.append("endmodule")
    print("\n".join(lines))


def param(value, bits=32):
    return format(value, f"0{bits}b")


# REGISTER PAIRS
# Each register of the original is paired by name with the mutant's, and a pair
# starts equal.
def pairs(flat_json, out_json, unpaired, expansions):
    design = json.load(open(flat_json))
    module = design["modules"]["miter"]
    cells = module["cells"]
    netnames = module["netnames"]

    names = {}
    for name, net in netnames.items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((net["hide_name"], name, index))
    for entries in names.values():
        entries.sort()
    by_name = {(name, index): bit for bit, entries in names.items() for _, name, index in entries}

    next_bit = 1 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))

    def new_bits(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    def add_cell(name, kind, parameters, directions, connections):
        cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                       "port_directions": directions, "connections": connections}

    def binary(name, kind, a, b):
        y = new_bits(1 if kind in ("$eq", "$logic_and", "$logic_or") else len(a))
        add_cell(name, kind, {"A_SIGNED": param(0), "B_SIGNED": param(0), "A_WIDTH": param(len(a)),
                              "B_WIDTH": param(len(b)), "Y_WIDTH": param(len(y))},
                 {"A": "input", "B": "input", "Y": "output"}, {"A": a, "B": b, "Y": y})
        return y

    # CLOCK GATES AS ENABLES
    # A flop behind a kit clock gate takes the ungated clock and the gate's
    # enable (GATE or SCE), which is what the latch holds at the rising edge.
    clock = netnames["clk"]["bits"]
    gates = [name for name, cell in cells.items() if cell["type"] == "sg13g2_slgcp_1"]
    if not gates:
        fail("no clock gates found")
    for number, gate_name in enumerate(gates):
        gate = cells.pop(gate_name)
        gated = gate["connections"]["GCLK"]
        enable = binary(f"$miter$gate{number}", "$or", gate["connections"]["GATE"], gate["connections"]["SCE"])
        flops = 0
        for name, cell in list(cells.items()):
            if cell["connections"].get("CLK") != gated:
                continue
            kind = cell["type"]
            if kind in ("$dff", "$adff"):
                cell["type"] = kind[:-2] + "ffe"
                cell["parameters"]["EN_POLARITY"] = param(1, 1)
                cell["connections"]["EN"] = enable
                cell["port_directions"]["EN"] = "input"
            elif kind in ("$dffe", "$adffe"):
                own = cell["connections"]["EN"]
                if int(cell["parameters"]["EN_POLARITY"], 2) == 0:
                    own = binary(f"$miter$gate{number}_{flops}_n", "$xor", own, ["1"])
                cell["connections"]["EN"] = binary(f"$miter$gate{number}_{flops}", "$and", own, enable)
                cell["parameters"]["EN_POLARITY"] = param(1, 1)
            else:
                fail(f"{name} of type {kind} behind a clock gate")
            cell["connections"]["CLK"] = clock
            flops += 1
        if flops == 0:
            fail(f"clock gate {gate_name} drives no flop")
    for name, cell in cells.items():
        if "CLK" in cell["connections"] and cell["connections"]["CLK"] != clock:
            fail(f"{name} is not clocked by clk after the clock gates")
        if not cell["type"].startswith("$"):
            fail(f"{name} of type {cell['type']} is left in the miter")

    flops = {name: cell for name, cell in cells.items()
             if cell["type"] in ("$dff", "$adff", "$dffe", "$adffe")}
    other_state = [name for name, cell in cells.items()
                   if name not in flops and re.search(r"ff|latch|mem", cell["type"])]
    if other_state:
        fail(f"state elements the pairing does not handle: {other_state[:5]}")

    flop_of = {}
    for name, cell in flops.items():
        for bit in cell["connections"]["Q"]:
            flop_of[bit] = name

    initstate = new_bits(1)
    add_cell("$miter$initstate", "$initstate", {}, {"Y": "output"}, {"Y": initstate})
    template = next(cell for cell in cells.values() if cell["type"] == "$assert")

    def formal(name, kind, condition, enable):
        add_cell(name, kind, dict(template["parameters"]), {"A": "input", "EN": "input"},
                 {"A": condition, "EN": enable})
        cells[name]["hide_name"] = 0

    def next_state(name, cell):
        value = cell["connections"]["D"]
        if "EN" in cell["connections"]:
            enable = cell["connections"]["EN"]
            if int(cell["parameters"]["EN_POLARITY"], 2) == 0:
                enable = binary(f"{name}$en", "$xor", enable, ["1"])
            value_bits = new_bits(len(value))
            add_cell(f"{name}$next", "$mux", {"WIDTH": param(len(value))},
                     {"A": "input", "B": "input", "S": "input", "Y": "output"},
                     {"A": cell["connections"]["Q"], "B": value, "S": enable, "Y": value_bits})
            value = value_bits
        return value

    # A pair that stays equal is merged: the mutant's copy reads the original's
    # register, and the two next-state values must agree every cycle outside
    # reset. By induction on the cycles this gives the traces of the miter
    # with both registers.
    shared = 0
    separate = 0
    substitute = {}
    left = []
    for name, cell in sorted(flops.items()):
        gold_bits = cell["connections"]["Q"]
        public = [names.get(bit, [(1, "", 0)])[0] for bit in gold_bits]
        if not all(entry[1].startswith("gold.") for entry in public):
            if any(entry[1].startswith("gold.") for entry in public):
                left.append(public[0][1])
            continue
        gate_bits = []
        for hide, wire, index in public:
            bit = by_name.get(("gate." + wire[len("gold."):], index))
            gate_bits.append(bit if bit in flop_of else None)
        if None in gate_bits:
            left.append(public[0][1])
            continue
        wires = sorted({wire[len("gold."):] for bit in gold_bits for hide, wire, _ in names[bit]
                        if not hide and wire.startswith("gold.")})
        label = f"{shared + separate}_{local(wires[0])}"
        twin_name = flop_of[gate_bits[0]]
        twin = flops[twin_name]
        alike = (twin["connections"]["Q"] == gate_bits and twin["type"] == cell["type"]
                 and twin["parameters"] == cell["parameters"]
                 and twin["connections"].get("ARST") == cell["connections"].get("ARST"))
        if alike and not any(fnmatch.fnmatchcase(wire, pattern) for wire in wires for pattern in unpaired):
            gold_next = next_state(f"$miter$gold{label}", cell)
            gate_next = next_state(f"$miter$gate{label}", twin)
            equal = binary(f"$miter$next{label}", "$eq", gold_next, gate_next)
            enable = ["1"]
            if "ARST" in cell["connections"]:
                enable = cell["connections"]["ARST"]
                if int(cell["parameters"]["ARST_POLARITY"], 2) == 1:
                    enable = binary(f"$miter$run{label}", "$xor", enable, ["1"])
            formal(f"next_equal_{label}", "$assert", equal, enable)
            substitute.update(zip(gate_bits, gold_bits))
            del cells[twin_name]
            shared += 1
        else:
            equal = binary(f"$miter$pair{label}", "$eq", gold_bits, gate_bits)
            formal(f"start_equal_{label}", "$assume", equal, initstate)
            if not any(fnmatch.fnmatchcase(wire, pattern) for wire in wires for pattern in unpaired):
                formal(f"equal_{label}", "$assert", equal, ["1"])
            separate += 1

    for cell in cells.values():
        for port_name, bits in cell["connections"].items():
            cell["connections"][port_name] = [substitute.get(bit, bit) for bit in bits]
    for net in netnames.values():
        net["bits"] = [substitute.get(bit, bit) for bit in net["bits"]]

    for expansion in expansions:
        expand(cells, netnames, expansion, new_bits)

    print(f"MITER {shared} register pairs merged with equal next states, {separate} kept apart from an "
          f"equal start, {len(left)} not paired")
    for wire in left:
        print(f"MITER not paired: {wire}")
    json.dump(design, open(out_json, "w"))


# SPLIT ON A CONDITION
# WIRE[LOW:HIGH]@CONDITION[BIT] splits the logic that reads those bits of the
# mutant's wire: every register fed through it takes, while the original's
# condition bit is high, the same logic fed from the original's wire instead.
# An invariant must assert the two wires equal under the condition, and the
# proof holds the miter to it. Where the copies are alike the duplicate merges
# with the original's logic.
def expand(cells, netnames, expansion, new_bits):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]@(.+)\[(\d+)\]", expansion)
    if not match:
        fail(f"cannot read the split {expansion}")
    wire, low, high, condition, bit = match.groups()
    source = netnames["gate." + wire]["bits"][int(low):int(high)]
    target = netnames["gold." + wire]["bits"][int(low):int(high)]
    select = [netnames["gold." + condition]["bits"][int(bit)]]
    if source == target:
        fail(f"{wire} is merged, nothing to split")

    readers = {}
    for name, cell in cells.items():
        for port_name, bits in cell["connections"].items():
            if cell["port_directions"].get(port_name) == "input":
                for position, value in enumerate(bits):
                    readers.setdefault(value, []).append((name, port_name, position))

    stateful = ("$dff", "$adff", "$dffe", "$adffe")
    formal = ("$assert", "$assume", "$initstate")
    copied = dict(zip(source, target))
    cone = []
    pending = list(source)
    while pending:
        value = pending.pop()
        for name, port_name, _ in readers.get(value, []):
            cell = cells[name]
            if cell["type"] in stateful or cell["type"] in formal or name in cone:
                continue
            cone.append(name)
            for port_name, bits in cell["connections"].items():
                if cell["port_directions"][port_name] == "output":
                    for output in bits:
                        if output not in copied:
                            copied[output] = None
                            pending.append(output)

    for name in cone:
        for port_name, bits in cells[name]["connections"].items():
            if cells[name]["port_directions"][port_name] == "output":
                duplicate = new_bits(len(bits))
                for output, new in zip(bits, duplicate):
                    copied[output] = new
    for name in cone:
        cell = cells[name]
        twin = json.loads(json.dumps(cell))
        for port_name, bits in cell["connections"].items():
            twin["connections"][port_name] = [copied.get(value, value) if isinstance(value, int) else value
                                              for value in bits]
        cells[name + "$split"] = twin

    registers = 0
    for name, cell in list(cells.items()):
        if cell["type"] not in stateful:
            continue
        for port_name in ("D", "EN"):
            bits = cell["connections"].get(port_name, [])
            if not any(value in copied for value in bits):
                continue
            alternative = [copied.get(value, value) for value in bits]
            chosen = new_bits(len(bits))
            cells[f"{name}${port_name}$split"] = {
                "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": param(len(bits))}, "attributes": {},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": bits, "B": alternative, "S": select, "Y": chosen}}
            cell["connections"][port_name] = chosen
            registers += 1
        for port_name in ("CLK", "ARST"):
            if any(value in copied for value in cell["connections"].get(port_name, [])):
                fail(f"{name} takes {port_name} from {wire}")
    print(f"MITER {wire}[{low}:{high}] split on {condition}[{bit}]: {len(cone)} cells copied, "
          f"{registers} register inputs chosen")


# COUNTEREXAMPLE
# The miter's inputs at each clock, as the bench would drive them, and the
# outputs on which the copies differ.
def trace(vcd_path):
    codes = {}
    scope = []
    values = {}
    steps = []
    with open(vcd_path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope == ["miter"]:
                codes[words[3]] = words[4]
            elif words[0].startswith("#"):
                steps.append(dict(values))
            elif words[0][0] in "01xz" and words[0][1:] in codes:
                values[codes[words[0][1:]]] = words[0][0]
            elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
                values[codes[words[1]]] = words[0][1:]
    steps.append(dict(values))
    states = [state for state in steps[1:] if state.get("clk") == "1"] or steps[1:]
    shown = {}
    for number, state in enumerate(states):
        inputs = []
        for name, value in sorted(state.items()):
            if name.startswith(("gold_", "gate_")) or name == "clk":
                continue
            number_value = int(value, 2) if set(value) <= {"0", "1"} else value
            if shown.get(name) != number_value:
                inputs.append(f"{name}={number_value:#x}" if isinstance(number_value, int) and number_value > 9
                              else f"{name}={number_value}")
                shown[name] = number_value
        differ = [name[5:] for name in state if name.startswith("gold_") and "u_macro" not in name
                  and "gate_" + name[5:] in state and state[name] != state["gate_" + name[5:]]]
        print(f"step {number}: {' '.join(inputs) or '-'}" + (f"  DIFFER {' '.join(sorted(differ))}" if differ else ""))


if __name__ == "__main__":
    if sys.argv[1] == "top":
        miter_top(sys.argv[2], sys.argv[3])
    elif sys.argv[1] == "pairs":
        pairs(sys.argv[2], sys.argv[3], [word for word in sys.argv[4:] if "@" not in word],
              [word for word in sys.argv[4:] if "@" in word])
    elif sys.argv[1] == "trace":
        trace(sys.argv[2])
    else:
        fail(f"unknown step {sys.argv[1]}")
