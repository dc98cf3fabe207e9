#!/usr/bin/env python3
import argparse
import collections
import os
import random
import re
import sys

from eco_edits import GROUP, SCAN_TWIN, Edits, centroid, clusters, free_room, lef_sizes, roomy_place, spread
from netlist_graph import Evaluator, Netlist, NetlistError, def_placement, holds_complement, pin_directions, verilog_to_def

VECTORS = 600
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name.strip("\\"))


def cone(netlist, evaluator, net, depth):
    """Nets within depth gates of net, on its input side."""
    found = []
    frontier = [net]
    seen = set()
    for _ in range(depth):
        following = []
        for current in frontier:
            if current in seen:
                continue
            seen.add(current)
            found.append(current)
            driver = netlist.drivers.get(current)
            if driver is None:
                continue
            cell, pin = driver
            master, pins = netlist.cells[cell]
            if (master, pin) not in evaluator.code:
                continue
            following += [other for name, other in pins.items() if netlist.directions[master].get(name) == "input"]
        frontier = following
    return found


def find_function(netlist, evaluator, name, candidates, leaves, vectors):
    """The one net among candidates, nearest the registers, whose value equals the reference."""
    matches = []
    for net in candidates:
        try:
            support = evaluator.support(net)
        except NetlistError:
            continue
        if not support <= leaves:
            continue
        if all(evaluator.value(net, values, {}) == reference for values, reference in vectors):
            matches.append(net)
    roots = [net for net in matches
             if not any(other in matches and other != net for other in cone(netlist, evaluator, net, 40))]
    if len(roots) != 1:
        raise NetlistError(f"{name}: {len(roots)} root nets match ({matches})")
    return roots[0]


def main():
    parser = argparse.ArgumentParser(description="Writes the edits that place the frame gate and FRAME into the routed top.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--eco", required=True, help="the new logic, synthesized alone")
    parser.add_argument("--part-lef", required=True, help="the partition's abstract")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions, functions = pin_directions()
    netlist = Netlist(args.netlist, directions)
    eco = Netlist(args.eco, directions)
    evaluator = Evaluator(netlist, functions)
    places, _ = def_placement(args.def_file)
    edits = Edits(places)
    rng = random.Random(12)

    def q(pattern):
        flop = netlist.only(pattern)
        if holds_complement(flop):
            raise NetlistError(f"{flop} holds its complement")
        return netlist.pins(flop)["Q"]

    # BOUNDARY REGISTERS
    boundary = {"found_valid": q(r"^\\u_combiner\.found_valid\$"), "found_hit": q(r"^\\u_combiner\.found_hit\$"),
                "det_accept": q(r"^\\u_combiner\.det_accept\$"), "cfg_we": q(r"^\\u_reg_file\.cfg_we\$"),
                "test_active": q(r"^\\u_mbist_ctrl\.test_active\$")}
    for bit in range(8):
        boundary[f"access_addr[{bit}]"] = q(rf"^\\u_reg_port\.access_addr\[{bit}\]\$")
    for bit in range(32):
        boundary[f"access_wdata[{bit}]"] = q(rf"^\\u_reg_port\.access_wdata\[{bit}\]\$")
    for bit in range(2):
        boundary[f"det_beam[{bit}]"] = q(rf"^\\u_combiner\.det_beam\[{bit}\]\$")
        boundary[f"found_beam[{bit}]"] = q(rf"^\\u_combiner\.found_beam\[{bit}\]\$")
        boundary[f"selected_beam[{bit}]"] = q(rf"^\\u_combiner\.selected_beam\[{bit}\]\$")
    for bit in range(16):
        boundary[f"found_index[{bit}]"] = q(rf"^\\u_combiner\.found_index\[{bit}\]\$")
        boundary[f"det_index[{bit}]"] = q(rf"^\\u_combiner\.det_index\[{bit}\]\$")
        boundary[f"hold_end[{bit}]"] = q(rf"^\\u_track_loop\.hold_end\[{bit}\]\$")
    boundary["loop_enable"] = q(r"^\\u_reg_file\.loop_enable\$")
    boundary["hold_active"] = q(r"^\\u_track_loop\.hold_active\$")
    boundary["waited"] = q(r"^\\u_reg_file\.waited\$")
    boundary["access_valid"] = q(r"^\\u_reg_port\.access_valid\$")
    boundary["access_write"] = q(r"^\\u_reg_port\.access_write\$")
    boundary["sample_ahead"] = q(r"^\\u_fe_pocket\.sample_valid\[0\]\$")

    def word(name, width, values):
        return sum(values[boundary[f"{name}[{bit}]"]] << bit for bit in range(width))

    # THE LOOP'S UPDATE ENABLE
    # take = loop_enable && hit_valid && hit_beam == selected_beam && !held, found by
    # its function among the nets ahead of step_valid.
    take_leaves = {boundary[name] for name in boundary
                   if re.match(r"(loop_enable|found_valid|found_hit|hold_active|found_beam|selected_beam|found_index|hold_end)", name)}
    vectors = []
    for _ in range(VECTORS):
        values = {net: rng.getrandbits(1) for net in take_leaves}
        if rng.random() < 0.7:
            for bit in range(2):
                values[boundary[f"selected_beam[{bit}]"]] = values[boundary[f"found_beam[{bit}]"]]
            for name in ("loop_enable", "found_valid", "found_hit"):
                values[boundary[name]] = 1
        margin = (word("found_index", 16, values) - word("hold_end", 16, values)) & 0xFFFF
        held = values[boundary["hold_active"]] and margin >> 15
        same = word("found_beam", 2, values) == word("selected_beam", 2, values)
        take = values[boundary["loop_enable"]] and values[boundary["found_valid"]] and values[boundary["found_hit"]] and same and not held
        vectors.append((values, int(bool(take))))
    step = netlist.pins(netlist.only(r"^\\u_track_loop\.step_valid\$"))["D"]
    take_net = find_function(netlist, evaluator, "take", cone(netlist, evaluator, step, 8), take_leaves, vectors)

    # THE HOLD'S CHANGE OF BEAM
    # beam_change = det_accept && det_beam != selected_beam, which never fires,
    # since selected_beam takes det_beam on the same edge as det_accept.
    change_leaves = {boundary[name] for name in boundary if re.match(r"(det_accept|det_beam|selected_beam)", name)}
    change_vectors = []
    for _ in range(64):
        values = {net: rng.getrandbits(1) for net in change_leaves}
        change = values[boundary["det_accept"]] and word("det_beam", 2, values) != word("selected_beam", 2, values)
        change_vectors.append((values, int(bool(change))))
    hold = netlist.only(r"^\\u_track_loop\.hold_active\$")
    change_net = find_function(netlist, evaluator, "beam change", cone(netlist, evaluator, netlist.pins(hold)["D"], 8),
                               change_leaves, change_vectors)

    # WRITE STROBES OF THE REGISTER FILE
    strobe_leaves = {boundary[name] for name in boundary
                     if re.match(r"(access_valid|access_write|access_addr|access_wdata|waited|sample_ahead)", name)}
    write_vectors = []
    lag_vectors = []
    for _ in range(VECTORS):
        values = {net: rng.getrandbits(1) for net in strobe_leaves}
        if rng.random() < 0.6:
            address = rng.choice([0x02, 0x03, 0x06, 0x10, 0x22, 0x20, 0x00])
            for bit in range(8):
                values[boundary[f"access_addr[{bit}]"]] = (address >> bit) & 1
            values[boundary["access_valid"]] = values[boundary["access_write"]] = 1
        if rng.random() < 0.5:
            lag = rng.randint(0, 70)
            for bit in range(7):
                values[boundary[f"access_wdata[{bit}]"]] = (lag >> bit) & 1
        address = word("access_addr", 8, values)
        lag = word("access_wdata", 7, values)
        lag_valid = 0 < lag <= 64
        forwarded = values[boundary["access_write"]] and ((address == 2 and lag_valid) or address == 3 or address >> 3 == 2)
        done = values[boundary["access_valid"]] and not (forwarded and values[boundary["sample_ahead"]] and not values[boundary["waited"]])
        write = int(bool(done and values[boundary["access_write"]]))
        write_vectors.append((values, write))
        lag_vectors.append((values, int(bool(write and address == 2 and lag_valid))))
    lag_flop = netlist.only(r"^\\u_reg_file\.lag\[0\]\$")
    cap_gate = netlist.only(r"^\\u_reg_file\.u_cap_delay_gate\.u_cell$")
    cfg_flop = netlist.only(r"^\\u_reg_file\.cfg_wdata\[7\]\$")
    strobes = set(cone(netlist, evaluator, netlist.pins(lag_flop)["D"], 8)) | set(cone(netlist, evaluator, netlist.pins(cap_gate)["GATE"], 8)) \
        | set(cone(netlist, evaluator, netlist.pins(cfg_flop)["D"], 8))
    write_net = find_function(netlist, evaluator, "write", strobes, strobe_leaves, write_vectors)
    lag_net = find_function(netlist, evaluator, "lag write", strobes, strobe_leaves, lag_vectors)

    # OLD VALUES UNDER THE NEW TERMS
    # Each new term is ORed into a register's input, which is right only where the
    # old input is 0: the read data at FRAME, at LAG bit 7 and at ID bit 0, and
    # cfg_wdata[7] on an accepted LAG write.
    cfg_d = netlist.pins(cfg_flop)["D"]
    for values, lag_write in lag_vectors:
        extra = {net: rng.getrandbits(1) for net in evaluator.support(cfg_d) if net not in values}
        if lag_write and evaluator.value(cfg_d, {**values, **extra}, {}):
            raise NetlistError("cfg_wdata[7] is not 0 on an accepted LAG write")
    read_inputs = {}
    for bit in range(20):
        flop = netlist.only(rf"^\\u_reg_port\.read_hold\[{bit}\]\$")
        net = netlist.pins(flop)["D"]
        support = evaluator.support(net)
        if netlist.pins(flop)["Q"] in support:
            raise NetlistError(f"read_hold[{bit}] holds through its input")
        zero_at = [0x22] + ([0x02] if bit == 7 else []) + ([0x00] if bit == 0 else [])
        for address in zero_at:
            for _ in range(64):
                values = {leaf: rng.getrandbits(1) for leaf in support}
                for position in range(8):
                    values[boundary[f"access_addr[{position}]"]] = (address >> position) & 1
                if evaluator.value(net, values, {}):
                    raise NetlistError(f"read_hold[{bit}] is not 0 at address {address:#04x}")
        read_inputs[bit] = (flop, net)

    # NEW LOGIC
    inputs = {"lag_write": lag_net, "reg_write": write_net}
    for name, net in boundary.items():
        if re.match(r"(access_addr|access_wdata\[(1?\d)\]|found_|selected_beam|det_|cfg_we|test_active)", name):
            inputs[name] = net
    isolated = {}
    for port, net in sorted(inputs.items()):
        # Where a register's output already drives a buffer, the new logic taps
        # that buffer's output, so the register's own net keeps its pins and its
        # route (one more pin there cost the read data 25 fF).
        copies = [sink for sink, pin in netlist.sinks.get(net, []) if re.match(r"sg13g2_buf_\d+$", netlist.master(sink))
                  and len(netlist.sinks.get(netlist.output_net(sink), [])) < GROUP]
        if copies:
            net = netlist.output_net(copies[0])
        buffer = "framed_in_" + sanitize(port)
        # The gate's sums read found_index and det_index over a long wire, which a
        # strong buffer drives. Every other input takes the smallest buffer: the
        # register port's address and the selected beam feed standing paths (the
        # read data, hold_end) with little margin, and 14 fF more on access_addr
        # cost the read data 0.3 ns.
        strong = re.match(r"(found_index|det_index)", port)
        edits.inst("sg13g2_buf_4" if strong else "sg13g2_buf_1", buffer, edits.place_of(netlist.drivers[net][0]))
        edits.connect(buffer, "A", net)
        edits.connect(buffer, "X", buffer)
        isolated[port] = buffer

    hierarchy = {"framed": "u_reg_file.", "frame_len": "u_reg_file.", "frame_gate": "u_reg_file.",
                 "u_frame_gate": "u_reg_file.", "gate_armed": "u_track_loop.", "gate_expect": "u_track_loop.",
                 "u_expect_gate": "u_track_loop.", "previous_beam": "u_track_loop."}

    def cell_name(name):
        base = name.strip("\\")
        for prefix, scope in hierarchy.items():
            if base.startswith(prefix):
                return scope + base
        return "framed_gate_" + sanitize(base)

    def net_name(net):
        if net in isolated:
            return isolated[net]
        base = net.strip("\\")
        for prefix, scope in hierarchy.items():
            if re.match(rf"{prefix}(\[|$)", base):
                return scope + base
        return "framed_net_" + sanitize(base)

    anchors = {"u_reg_file.": centroid(edits.place_of(flop) for flop in netlist.find(r"^\\u_reg_file\.(lag|cfg_wdata)\[")),
               "u_track_loop.": centroid(edits.place_of(flop) for flop in netlist.find(r"^\\u_track_loop\.hold_end\["))}
    # The gate's logic and registers sit in one group beside the loop's update
    # enable, whose path they lengthen; the read-back terms sit by the read data
    # registers and the forwarding term by cfg_wdata[7].
    anchors["take"] = edits.place_of(netlist.drivers[take_net][0])
    anchors["read"] = centroid(edits.place_of(flop) for flop, _ in read_inputs.values())
    anchors["cfg"] = edits.place_of(cfg_flop)
    reach = {}
    for name in eco.cells:
        found = set()
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            master, pins = eco.cells[current]
            for pin, net in pins.items():
                if eco.directions[master].get(pin) != "output":
                    continue
                if net.startswith("read_extra"):
                    found.add("read")
                elif net == "cfg_framed":
                    found.add("cfg")
                elif net in ("gate_open", "beam_change"):
                    found.add("take")
                for sink, _ in eco.sinks.get(net, []):
                    if eco.master(sink) in SCAN_TWIN or eco.master(sink).startswith("sg13g2_slgcp"):
                        found.add("reg" if cell_name(sink).startswith("u_reg_file.") else "take")
                    else:
                        stack.append(sink)
        reach[name] = found
    groups = collections.defaultdict(list)
    for name, (master, pins) in eco.cells.items():
        scoped = cell_name(name)
        # FRAME's registers feed the gate's sums every cycle and the read-back only
        # on a read of 0x22, so they sit with the gate.
        if scoped.startswith("u_reg_file.framed") or (reach[name] == {"reg"} and not scoped.startswith("u_reg_file.")):
            groups["u_reg_file."].append(name)
        elif reach[name] == {"read"}:
            groups["read"].append(name)
        elif reach[name] == {"cfg"}:
            groups["cfg"].append(name)
        else:
            groups["take"].append(name)

    # Each group fills the free room around its anchor. Dropped at one point, 700
    # cells crowded the router (10,000 faults, slow to clear), and scattered in
    # the netlist's order they left the gate's sums with wires five times too slow.
    lefs = [f"{PLATFORM}/lef/sg13g2_stdcell.lef", f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef", args.part_lef]
    room, units, bin_um = free_room(args.def_file, lefs)
    read_path_bins = set()
    for bit in range(32):
        flop = netlist.only(rf"^\\u_reg_port\.read_hold\[{bit}\]\$")
        for net in cone(netlist, evaluator, netlist.pins(flop)["D"], 6):
            driver = netlist.drivers.get(net)
            if driver:
                x, y = edits.place_of(driver[0])
                bx, by = int(x / units // bin_um), int(y / units // bin_um)
                read_path_bins.update((bx + dx, by + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1))
    sizes = lef_sizes(lefs[:1])
    # The cells go in depth-first order from the group's outputs and registers, so
    # that each cone stays together, into the free room around the anchor.
    order = []
    seen = set()

    def visit(cell):
        if cell in seen:
            return
        seen.add(cell)
        master, pins = eco.cells[cell]
        if master not in SCAN_TWIN:
            for pin, net in pins.items():
                driver = eco.drivers.get(net)
                if eco.directions[master].get(pin) == "input" and driver:
                    visit(driver[0])
        order.append(cell)

    for name, (master, pins) in eco.cells.items():
        if master in SCAN_TWIN or master.startswith("sg13g2_slgcp"):
            for pin, net in pins.items():
                if eco.directions[master].get(pin) == "input" and net in eco.drivers:
                    visit(eco.drivers[net][0])
            visit(name)
    for net in ("gate_open", "beam_change", "cfg_framed") + tuple(f"read_extra[{bit}]" for bit in range(20)):
        if net in eco.drivers:
            visit(eco.drivers[net][0])
    for name in eco.cells:
        visit(name)
    where = {}
    for anchor in ("take", "u_reg_file.", "read", "cfg"):
        members = set(groups[anchor])
        areas = [(name, sizes[SCAN_TWIN.get(eco.master(name), eco.master(name))][0] * 3.78) for name in order if name in members]
        centre = anchors[anchor]
        if anchor == "take":
            # The gate's group goes to the nearest room at least 60% free, away from
            # the register port's read data: new cells among its wires made the router
            # push them aside, 0.9 ns more on the read data and on hold_end.
            allowed = {key: free for key, free in room.items() if key not in read_path_bins}
            centre = roomy_place(allowed, units, bin_um, centre, 3 * sum(area for _, area in areas), usable=1.0, reach=2)
            placed = spread(allowed, units, bin_um, centre, areas)
            room.update(allowed)
            where.update(placed)
            continue
        where.update(spread(room, units, bin_um, centre, areas))

    flops = []
    clocked = []
    outputs = {}
    for name, (master, pins) in eco.cells.items():
        scoped = cell_name(name)
        edits.inst(SCAN_TWIN.get(master, master), scoped, where[name])
        if master in SCAN_TWIN:
            flops.append(scoped)
        for pin, net in pins.items():
            if pin in ("CLK", "RESET_B", "SCE") and net in ("clk", "rst_n", "test_enable"):
                clocked.append((scoped, pin, net))
                continue
            edits.connect(scoped, pin, net_name(net))
            if pin == "Q":
                outputs[scoped] = net_name(net)

    # OUTPUTS INTO THE STANDING LOGIC
    edits.inst("sg13g2_and2_2", "framed_take", edits.place_of(netlist.drivers[take_net][0]))
    for sink, pin in netlist.sinks[take_net]:
        edits.move(sink, pin, "framed_take")
    edits.connect("framed_take", "A", take_net)
    edits.connect("framed_take", "B", net_name("gate_open"))
    edits.connect("framed_take", "X", "framed_take")
    for bit, (flop, net) in read_inputs.items():
        gate = f"framed_read_{bit}"
        # Beside the old input's driver: that cell then drives a short wire, and the
        # new gate the long one to the register.
        edits.inst("sg13g2_or2_2", gate, edits.place_of(netlist.drivers[net][0]))
        edits.connect(gate, "A", net)
        edits.connect(gate, "B", net_name(f"read_extra[{bit}]"))
        edits.connect(gate, "X", gate)
        edits.move(flop, "D", gate)
    for sink, pin in netlist.sinks[change_net]:
        edits.move(sink, pin, net_name("beam_change"))
    edits.inst("sg13g2_or2_1", "framed_cfg_wdata_7", edits.place_of(netlist.drivers[cfg_d][0]))
    edits.connect("framed_cfg_wdata_7", "A", cfg_d)
    edits.connect("framed_cfg_wdata_7", "B", net_name("cfg_framed"))
    edits.connect("framed_cfg_wdata_7", "X", "framed_cfg_wdata_7")
    edits.move(cfg_flop, "D", "framed_cfg_wdata_7")

    # CLOCKS, RESETS AND SCAN ENABLE
    # Flops on clk take the nearest leaf of the tree with room. A clock gate with
    # more than eight flops is split into copies of eight, each on the net two levels
    # above the leaves with a clock buffer behind it, so that the gated flops are
    # clocked about as the leaves are: a gate and buffer on a leaf clocked them 0.8 ns
    # late, which the loop's update enable could not spare.
    leaves_free = {net: GROUP - len(sinks) for net, sinks in netlist.sinks.items()
                   if net.startswith("clknet_leaf") and net.endswith("_clk") and len(sinks) < GROUP}
    leaf_places = {net: centroid(edits.place_of(sink) for sink, _ in netlist.sinks[net]) for net in leaves_free}
    parents = {}
    for net in netlist.sinks:
        if not (net.startswith("clknet_leaf") and net.endswith("_clk")):
            continue
        driver = netlist.drivers.get(net)
        if driver and netlist.master(driver[0]).startswith("sg13g2_buf"):
            parent = netlist.pins(driver[0])["A"]
            if len(netlist.sinks[parent]) < GROUP:
                parents[parent] = GROUP - len(netlist.sinks[parent])
    # Two levels up where there is room: the gate's own delay then stands in for
    # the two buffers below it.
    upper = {}
    for net in list(parents):
        driver = netlist.drivers.get(net)
        if driver and netlist.master(driver[0]).startswith("sg13g2_buf"):
            above = netlist.pins(driver[0])["A"]
            if len(netlist.sinks[above]) < GROUP:
                upper[above] = GROUP - len(netlist.sinks[above])
    one_level = dict(parents)
    one_level_places = {net: centroid(edits.place_of(sink) for sink, _ in netlist.sinks[net]) for net in one_level}
    if upper:
        parents = upper
    parent_places = {net: centroid(edits.place_of(sink) for sink, _ in netlist.sinks[net]) for net in parents}

    def nearest(pool, places_of, where_cell):
        x, y = where_cell
        best = min((net for net, room in pool.items() if room > 0),
                   key=lambda net: (places_of[net][0] - x) ** 2 + (places_of[net][1] - y) ** 2)
        pool[best] -= 1
        return best

    gates = {cell_name(name) for name, (master, _) in eco.cells.items() if master.startswith("sg13g2_slgcp")}
    scan_pins_extra = []
    # The flops on clk get leaf buffers of their own one level above the leaves,
    # since one more sink on a standing leaf took its slew over the limit.
    free_flops = [cell for cell, pin, net in clocked if pin == "CLK" and cell not in gates]
    for index, group in enumerate(clusters(free_flops, edits.place_of)):
        where_leaf = centroid(edits.place_of(cell) for cell in group)
        leaf = f"framed_clock_leaf_{index}"
        edits.inst("sg13g2_buf_8", leaf, where_leaf)
        edits.connect(leaf, "A", nearest(one_level, one_level_places, where_leaf))
        edits.connect(leaf, "X", leaf)
        for cell in group:
            edits.connect(cell, "CLK", leaf)
    for name, (master, pins) in eco.cells.items():
        if not master.startswith("sg13g2_slgcp"):
            continue
        gate = cell_name(name)
        sinks = [cell_name(sink) for sink, pin in eco.sinks[pins["GCLK"]]]
        for index, group in enumerate(clusters(sinks, edits.place_of)):
            copy = gate if index == 0 else f"{gate}_{index}"
            where_copy = centroid(edits.place_of(sink) for sink in group)
            if index:
                edits.inst(master, copy, where_copy)
                edits.connect(copy, "GATE", net_name(pins["GATE"]))
                scan_pins_extra.append((copy, "SCE"))
            edits.connect(copy, "CLK", nearest(parents, parent_places, where_copy))
            edits.connect(copy, "GCLK", f"{copy}_clock")
            # The gate's own output is too weak for eight flops (290 ps of slew at
            # the typical corner against 150): a clock buffer drives them.
            driver = f"{copy}_buffer"
            edits.inst("sg13g2_buf_8", driver, where_copy)
            edits.connect(driver, "A", f"{copy}_clock")
            edits.connect(driver, "X", driver)
            for sink in group:
                edits.connect(sink, "CLK", driver)

    def fan(port, sample_pin, pattern, cells):
        """A pin of every new cell on a net like that of a nearby standing register, through buffers."""
        standing = [name for name in netlist.find(pattern)]
        nets = {netlist.pins(name)[sample_pin] for name in standing}
        roomy = [net for net in nets if len(netlist.sinks[net]) < GROUP]
        middle = centroid(edits.place_of(cell) for cell, _ in cells)
        source = min(roomy, key=lambda net: sum((a - b) ** 2 for a, b in zip(
            centroid(edits.place_of(sink) for sink, _ in netlist.sinks[net]), middle)))
        root = f"framed_{port}"
        edits.inst("sg13g2_buf_4", root, middle)
        edits.connect(root, "A", source)
        edits.connect(root, "X", root)
        for index, group in enumerate(clusters(cells, lambda item: edits.place_of(item[0]))):
            buffer = f"framed_{port}_{index}"
            edits.inst("sg13g2_buf_2", buffer, centroid(edits.place_of(cell) for cell, _ in group))
            edits.connect(buffer, "A", root)
            edits.connect(buffer, "X", buffer)
            for cell, pin in group:
                edits.connect(cell, pin, buffer)

    fan("reset", "RESET_B", r"^\\u_track_loop\.hold_end\[", [(cell, pin) for cell, pin, net in clocked if net == "rst_n"])
    scan_pins = [(cell, "SCE") for cell in flops] + [(cell, pin) for cell, pin, net in clocked if net == "test_enable"] \
        + scan_pins_extra
    fan("scan_enable", "SCE", r"^\\u_track_loop\.hold_end\[", scan_pins)

    # SCAN CHAIN
    # The new flops form one segment after the clk-domain chain flop of the loop
    # nearest to their middle.
    order = sorted(flops, key=edits.place_of)
    middle = centroid(edits.place_of(flop) for flop in order)
    scan_flops = [name for name, (master, _) in netlist.cells.items() if master.startswith("sg13g2_sdf")]
    chain_next = collections.defaultdict(list)
    for name in scan_flops:
        chain_next[netlist.pins(name)["SCD"]].append(name)
    candidates = [name for name in netlist.find(r"^\\u_track_loop\.") if name in set(scan_flops)
                  and len(chain_next.get(netlist.pins(name)["Q"], [])) == 1]
    entry = min(candidates, key=lambda name: sum((a - b) ** 2 for a, b in zip(edits.place_of(name), middle)))
    after = chain_next[netlist.pins(entry)["Q"]][0]
    # The segment starts behind a buffer of its own, so that hold repair can pad
    # the shift path without touching the standing net.
    edits.inst("sg13g2_buf_1", "framed_scan_in", edits.place_of(entry))
    edits.connect("framed_scan_in", "A", netlist.pins(entry)["Q"])
    edits.connect("framed_scan_in", "X", "framed_scan_in")
    previous = "framed_scan_in"
    for flop in order:
        edits.connect(flop, "SCD", previous)
        previous = outputs[flop]
    edits.move(after, "SCD", previous)

    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/framed_top_edits.py from the start netlist and the new logic.\n")
        handle.write("\n".join(edits.lines) + "\n")
    print(f"EDITS {len(edits.created)} cells added, {len(edits.removed)} removed, {edits.moved} pins moved, "
          f"{len(flops)} flops into the chain after {verilog_to_def(entry)}")
    print(f"EDITS take {verilog_to_def(take_net)}, beam change {verilog_to_def(change_net)}, "
          f"write {verilog_to_def(write_net)}, lag write {verilog_to_def(lag_net)}")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        print(f"EDITS FAIL {error}")
        sys.exit(1)
