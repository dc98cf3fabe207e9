#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from eco_edits import GROUP, SCAN_TWIN, Edits, centroid, clusters
from netlist_graph import Netlist, NetlistError, def_placement, holds_complement, is_register, is_repeater, pin_directions, verilog_to_def

# LEAVES OF A REPEATER TREE
def leaves(netlist, net, polarity=0, tree=None):
    """Cells below net through buffers and inverters, with the polarity that reaches them."""
    found = []
    for sink, pin in netlist.sinks.get(net, []):
        if pin in ("SCD", "SCE"):
            continue
        master = netlist.master(sink)
        if is_repeater(master):
            if tree is not None:
                tree.append(sink)
            found += leaves(netlist, netlist.output_net(sink), polarity ^ master.startswith("sg13g2_inv"), tree)
        else:
            found.append((sink, pin, polarity))
    return found


def lane_of(netlist, start, memo):
    """The lanes whose group registers a cell reaches, stopping at registers."""
    if start in memo:
        return memo[start]
    lanes = set()
    seen = set()
    stack = [start]
    while stack:
        cell = stack.pop()
        if cell in seen:
            continue
        seen.add(cell)
        master = netlist.master(cell)
        if is_register(master) and cell != start:
            match = re.search(r"g_lane\[(\d)\]\.u_lane\.group_", cell)
            lanes.add(int(match.group(1)) if match else None)
            continue
        for sink, pin in netlist.sinks.get(netlist.output_net(cell), []):
            if pin not in ("SCD", "SCE"):
                stack.append(sink)
    memo[start] = lanes
    return lanes


def flop_q(netlist, pattern):
    return netlist.pins(netlist.only(pattern))["Q"]


def main():
    parser = argparse.ArgumentParser(description="Writes the edits that place the window logic into the routed partition.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--eco", required=True, help="the window logic, synthesized alone")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions, _ = pin_directions()
    netlist = Netlist(args.netlist, directions)
    eco = Netlist(args.eco, directions)
    places, _ = def_placement(args.def_file)
    edits = Edits(places)
    memo = {}
    lanes = args.lanes
    depth = 32 if lanes == 4 else 16

    # BOUNDARY OF THE WINDOW LOGIC
    lag_flops = {bit: netlist.only(rf"^\\lag\[{bit}\]\$") for bit in range(7)}
    boundary = {"cfg_framed": flop_q(netlist, r"^\\cfg_data\[7\]\$"),
                "lag_clk": netlist.pins(lag_flops[0])["CLK"],
                "rst_n": netlist.pins(lag_flops[0])["RESET_B"]}
    complemented = set()
    for bit, flop in lag_flops.items():
        boundary[f"lag[{bit}]"] = netlist.pins(flop)["Q"]
        if holds_complement(flop):
            complemented.add(f"lag[{bit}]")
    for bit in range(3):
        boundary[f"next_slot[{bit}]"] = netlist.pins(netlist.only(rf"^\\u_psum_engine\.slot\[{bit}\]\$"))["D"]

    # A reset pin of the lag register shares its enable's clock gate; every lag
    # flop must sit behind a gate driven by the same enable net.
    gates = set()
    for flop in lag_flops.values():
        net = netlist.pins(flop)["CLK"]
        while net in netlist.drivers:
            cell, _ = netlist.drivers[net]
            master = netlist.master(cell)
            if "lgcp" in master:
                gates.add(netlist.pins(cell)["GATE"])
                break
            net = netlist.pins(cell)["A"]
    if len(gates) != 1:
        raise NetlistError(f"the lag flops sit behind clock gates with {len(gates)} enables")

    # TAP-VALID AND TAP-0 LEAVES PER LANE
    valid = {}
    dead = []
    for tap in range(1, depth):
        net = flop_q(netlist, rf"^\\u_psum_engine\.older_valid\[{tap}\]\$")
        tree = []
        for sink, pin, polarity in leaves(netlist, net, tree=tree):
            owners = set(lane_of(netlist, sink, memo))
            if len(owners) != 1 or None in owners:
                raise NetlistError(f"older_valid[{tap}] reaches {sink} of lanes {owners}")
            lane = owners.pop()
            if lanes == 4 and tap >= 16:
                raise NetlistError("paired lanes need the tap's half, which this script does not map")
            valid.setdefault((lane, tap, polarity), []).append((sink, pin))
        valid.setdefault(("source", tap), net)
        dead.append(tree)

    tap_zero = {}
    for bit in range(32):
        first = netlist.only(rf"^\\u_tap_history\.g_bank\[0\]\.bank\[{bit}\]\$")
        selects = [sink for sink, pin in netlist.sinks[netlist.pins(first)["Q"]] if netlist.master(sink).startswith("sg13g2_a22oi")]
        if len(selects) != 1:
            raise NetlistError(f"tap 0 bit {bit}: {len(selects)} beam selects")
        merges = netlist.sinks[netlist.output_net(selects[0])]
        if len(merges) != 1:
            raise NetlistError(f"tap 0 bit {bit}: beam select feeds {len(merges)} cells")
        net = netlist.output_net(merges[0][0])
        for sink, pin, polarity in leaves(netlist, net):
            owners = set(lane_of(netlist, sink, memo))
            if len(owners) != 1 or None in owners or polarity:
                raise NetlistError(f"tap 0 bit {bit} reaches {sink} of lanes {owners}, polarity {polarity}")
            tap_zero.setdefault((owners.pop(), bit), []).append((sink, pin))
        tap_zero.setdefault(("source", bit), net)

    # WINDOW LOGIC CELLS
    # Module ports become the boundary nets; internal nets and cells get the
    # window's names. Flops take their scan twins, and the clock, scan and tie
    # pins are wired below by location.
    ports = {}
    for net in list(eco.drivers) + list(eco.sinks):
        ports.setdefault(net, net)
    eco_flops = []
    anchor = centroid(edits.place_of(flop) for flop in lag_flops.values())
    lane_places = {lane: centroid(edits.place_of(sink) for key, sinks in valid.items() if key[0] == lane
                                  for sink, _ in sinks) for lane in range(lanes)}
    logic_place = centroid(lane_places.values())
    tap_places = {}
    for lane in range(lanes):
        tap_places[(lane, 0)] = centroid(edits.place_of(sink) for bit in range(32) for sink, _ in tap_zero[(lane, bit)])
        for tap in range(1, depth):
            tap_places[(lane, tap)] = centroid(edits.place_of(sink) for polarity in (0, 1)
                                               for sink, _ in valid.get((lane, tap, polarity), []))

    # Every data input enters through a buffer beside its driver, so that the new
    # loads do not slow the signed-off paths that share the net (next_slot is late).
    # A register that holds its complement enters through an inverter.
    isolated = {}
    for port in sorted(boundary):
        if port in ("lag_clk", "rst_n"):
            continue
        net = boundary[port]
        buffer = "framed_in_" + re.sub(r"[^A-Za-z0-9_]", "_", port)
        driver = netlist.drivers[net][0]
        edits.inst("sg13g2_inv_2" if port in complemented else "sg13g2_buf_2", buffer, edits.place_of(driver))
        edits.connect(buffer, "A", net)
        edits.connect(buffer, "Y" if port in complemented else "X", buffer)
        isolated[port] = buffer

    def eco_net(net):
        if net in isolated:
            return isolated[net]
        if net in boundary:
            return boundary[net]
        match = re.match(r"^\\?window\[(\d+)\]$", net)
        if match:
            return f"u_psum_engine.window[{match.group(1)}]"
        if net.strip("\\") == "framed":
            return "framed"
        return "framed_net_" + re.sub(r"[^A-Za-z0-9_]", "_", net.strip("\\"))

    # Logic cells sit at the mean of what they connect to, found by a few rounds
    # of averaging from the flops' and the input buffers' places.
    fixed = {}
    logic = {}
    for name, (master, pins) in eco.cells.items():
        if master.startswith("sg13g2_tie"):
            continue
        base = name.strip("\\")
        if master in SCAN_TWIN:
            match = re.match(r"window\[(\d+)\]", base)
            where = tap_places[(int(match.group(1)) // 16, int(match.group(1)) % 16)] if match else anchor
            fixed[name] = where
        else:
            logic[name] = logic_place
    for port, buffer in isolated.items():
        fixed["port:" + port] = edits.place_of(buffer)
    members = collections.defaultdict(list)
    for name, (master, pins) in eco.cells.items():
        if name in fixed or name in logic:
            for pin, net in pins.items():
                if net not in ("clk", "lag_clk", "rst_n"):
                    members[net].append(name)
    for port in isolated:
        members[port].append("port:" + port)
    for _ in range(30):
        moved = {}
        for name in logic:
            points = [fixed.get(other) or logic[other] for pin, net in eco.cells[name][1].items()
                      for other in members.get(net, []) if other != name]
            moved[name] = centroid(points) if points else logic[name]
        logic.update(moved)

    ties = []
    flop_outputs = {}
    for name, (master, pins) in eco.cells.items():
        if master.startswith("sg13g2_tie"):
            ties.append(name)
            continue
        if master in SCAN_TWIN:
            base = name.strip("\\")
            cell = "u_psum_engine." + base if base.startswith("window") else base
            edits.inst(SCAN_TWIN[master], cell, fixed[name])
            eco_flops.append(cell)
            flop_outputs[cell] = eco_net(pins["Q"])
            for pin, net in pins.items():
                if pin in ("CLK", "RESET_B") and net in eco.drivers and eco.master(eco.drivers[net][0]).startswith("sg13g2_tie"):
                    continue
                if pin == "CLK" and net == "clk":
                    continue
                edits.connect(cell, pin, eco_net(net))
            continue
        cell = "framed_eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name.strip("\\"))
        edits.inst(master, cell, logic[name])
        for pin, net in pins.items():
            edits.connect(cell, pin, eco_net(net))

    # GATING OF EACH LANE'S TAPS
    # Taps 1 to 15: each lane's cells that read a tap's valid read the valid ANDed
    # with the lane's window bit instead, one gate per eight cells, through a buffer
    # per lane on the tap's register. Tap 0 has no valid in the netlist, so its data
    # is gated: a zero word rotates to zero under every code.
    gate_count = collections.Counter()
    for (lane, tap, polarity), sinks in sorted((key, value) for key, value in valid.items() if key[0] != "source"):
        window = f"u_psum_engine.window[{16 * lane + tap}]"
        source = f"framed_valid_{lane}_{tap}"
        if source not in edits.created:
            edits.inst("sg13g2_buf_4", source, tap_places[(lane, tap)])
            edits.connect(source, "A", valid[("source", tap)])
            edits.connect(source, "X", source)
        for index, group in enumerate(clusters(sinks, lambda item: edits.place_of(item[0]))):
            gate = f"framed_gate_{lane}_{tap}_{polarity}_{index}"
            edits.inst("sg13g2_nand2_2" if polarity else "sg13g2_and2_2", gate, centroid(edits.place_of(sink) for sink, _ in group))
            edits.connect(gate, "A", source)
            edits.connect(gate, "B", window)
            edits.connect(gate, "Y" if polarity else "X", gate)
            gate_count[(lane, tap)] += 1
            for sink, pin in group:
                edits.move(sink, pin, gate)

    for lane in range(lanes):
        bits = [(bit, tap_zero[(lane, bit)]) for bit in range(32)]
        fanout = [f"framed_tap0_{lane}_{part}" for part in range(4)]
        for part, name in enumerate(fanout):
            group = [sink for bit, sinks in bits[8 * part:8 * part + 8] for sink, _ in sinks]
            edits.inst("sg13g2_buf_2", name, centroid(edits.place_of(sink) for sink in group))
            edits.connect(name, "A", f"u_psum_engine.window[{16 * lane}]")
            edits.connect(name, "X", name)
        for bit, sinks in bits:
            gate = f"framed_data_{lane}_{bit}"
            # Beside the beam select, so that its small output gate sees two short loads.
            edits.inst("sg13g2_and2_2", gate, edits.place_of(netlist.drivers[tap_zero[("source", bit)]][0]))
            edits.connect(gate, "A", tap_zero[("source", bit)])
            edits.connect(gate, "B", fanout[bit // 8])
            edits.connect(gate, "X", gate)
            for sink, pin in sinks:
                edits.move(sink, pin, gate)

    # Window bits that drive more than eight gates get a second copy of the flop's
    # output through a buffer.
    for lane in range(lanes):
        for tap in range(1, depth):
            if gate_count[(lane, tap)] > GROUP:
                raise NetlistError(f"lane {lane} tap {tap}: {gate_count[(lane, tap)]} gates on one window bit")

    # REPEATERS LEFT WITHOUT LOADS
    moved = {(sink, pin) for sinks in valid.values() if isinstance(sinks, list) for sink, pin in sinks}
    for tree in dead:
        for cell in reversed(tree):
            net = netlist.output_net(cell)
            left = [(sink, pin) for sink, pin in netlist.sinks.get(net, []) if (sink, pin) not in moved]
            if not left:
                edits.remove(cell)
                moved.add((cell, "A"))

    # CLOCKS, TIES, SCAN
    # Window flops hang on the nearest leaf of the clock tree that has room under
    # the fanout limit; the FRAMED flop joins lag on its gate's clock.
    leaves_free = {}
    for net, sinks in netlist.sinks.items():
        if net.startswith("clknet_leaf") and len(sinks) < GROUP:
            leaves_free[net] = GROUP - len(sinks)
    leaf_places = {net: centroid(edits.place_of(sink) for sink, _ in netlist.sinks[net]) for net in leaves_free}
    windows = [flop for flop in eco_flops if "window" in flop]
    for flop in windows:
        x, y = edits.place_of(flop)
        best = min((net for net, room in leaves_free.items() if room > 0),
                   key=lambda net: (leaf_places[net][0] - x) ** 2 + (leaf_places[net][1] - y) ** 2)
        leaves_free[best] -= 1
        edits.connect(flop, "CLK", best)
    for index, group in enumerate(clusters(windows, edits.place_of)):
        tie = f"framed_tie_{index}"
        edits.inst("sg13g2_tiehi", tie, centroid(edits.place_of(flop) for flop in group))
        edits.connect(tie, "L_HI", tie)
        for flop in group:
            edits.connect(flop, "RESET_B", tie)

    # SCAN CHAINS
    # The new flops are shared out over the six chains, five or six to a chain, so
    # that the chains stay within one flop of each other. Each share is a segment
    # placed into its chain at the chain's flop nearest to the share: that flop's
    # scan output enters the segment behind a buffer of its own (so hold repair can
    # pad the shift path without touching the standing net), and the segment's end
    # drives the flop that it fed.
    order = sorted(eco_flops, key=lambda flop: edits.place_of(flop))
    middle = centroid(edits.place_of(flop) for flop in order)
    scan_flops = [name for name, (master, _) in netlist.cells.items() if master.startswith("sg13g2_sdf")]
    q_of = {netlist.pins(name)["Q"]: name for name in scan_flops}

    def source(net):
        while net not in q_of:
            driver = netlist.drivers.get(net)
            if driver is None or not re.match(r"sg13g2_(buf|inv|dlygate\w*)_\d+$", netlist.master(driver[0])):
                return net
            net = netlist.pins(driver[0])["A"]
        return q_of[net]

    previous_of = {name: source(netlist.pins(name)["SCD"]) for name in scan_flops}
    chain_of = {}

    def chain(name):
        seen = []
        while name in previous_of and name not in chain_of:
            seen.append(name)
            name = previous_of[name]
        head = chain_of.get(name, name)
        for member in seen:
            chain_of[member] = head
        return head

    for name in scan_flops:
        chain(name)
    chains = sorted(set(chain_of.values()))
    if len(chains) != 6:
        raise NetlistError(f"{len(chains)} scan chains found, expected 6")
    chain_next = {}
    for name in scan_flops:
        chain_next.setdefault(netlist.pins(name)["SCD"], []).append(name)
    candidates = [name for name in scan_flops if len(chain_next.get(netlist.pins(name)["Q"], [])) == 1]
    shares = []
    start = 0
    for index in range(len(chains)):
        size = len(order) // len(chains) + (1 if index < len(order) % len(chains) else 0)
        shares.append(order[start:start + size])
        start += size
    used = set()
    segments = []
    for share in shares:
        if not share:
            continue
        centre = centroid(edits.place_of(flop) for flop in share)
        entry = min((name for name in candidates if chain_of[name] not in used),
                    key=lambda name: (places[verilog_to_def(name)][0] - centre[0]) ** 2
                    + (places[verilog_to_def(name)][1] - centre[1]) ** 2)
        used.add(chain_of[entry])
        segments.append((entry, share))

    # The new flops' scan enable comes through one buffer on the enable net with
    # the most room near their middle, and fans out through a buffer per group.
    enables = {netlist.pins(name)["SCE"] for name in scan_flops}
    roomy = [net for net in enables if len(netlist.sinks[net]) < GROUP]
    enable = min(roomy, key=lambda net: sum((a - b) ** 2 for a, b in zip(
        centroid(edits.place_of(sink) for sink, _ in netlist.sinks[net]), middle)))
    edits.inst("sg13g2_buf_4", "framed_scan_enable", middle)
    edits.connect("framed_scan_enable", "A", enable)
    edits.connect("framed_scan_enable", "X", "framed_scan_enable")
    for index, group in enumerate(clusters(order, edits.place_of)):
        buffer = f"framed_scan_enable_{index}"
        edits.inst("sg13g2_buf_2", buffer, centroid(edits.place_of(flop) for flop in group))
        edits.connect(buffer, "A", "framed_scan_enable")
        edits.connect(buffer, "X", buffer)
        for flop in group:
            edits.connect(flop, "SCE", buffer)

    entries = []
    for index, (entry, share) in enumerate(segments):
        after = chain_next[netlist.pins(entry)["Q"]][0]
        head = f"framed_scan_in_{index}"
        edits.inst("sg13g2_buf_1", head, edits.place_of(entry))
        edits.connect(head, "A", netlist.pins(entry)["Q"])
        edits.connect(head, "X", head)
        previous = head
        for flop in share:
            edits.connect(flop, "SCD", previous)
            previous = flop_outputs[flop]
        edits.move(after, "SCD", previous)
        entries.append(verilog_to_def(entry))
    entry = ", ".join(entries)

    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/framed_partition_edits.py from the start netlist and the window logic.\n")
        handle.write("\n".join(edits.lines) + "\n")
    print(f"EDITS {len(edits.created)} cells added, {len(edits.removed)} removed, {edits.moved} pins moved, "
          f"{len(eco_flops)} flops into {len(segments)} chains after {entry}")
    for cell in edits.removed:
        print(f"REMOVED {verilog_to_def(cell)}")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        print(f"EDITS FAIL {error}")
        sys.exit(1)
