Framed ECO of the partition and the top
=======================================

Release 1.2 adds the framed correlation window and the frame gate as a functional ECO
on copies of the signed-off databases (``flow/framed.mk``). The new logic of each level
is written as a module of its own (``eco/framed/subarray_corr_window.sv``,
``eco/framed/compass_acq_gate.sv``), synthesized alone, and placed into the database at
the nets that the RTL patch names. An edit list (``scripts/framed_partition_edits.py``,
``scripts/framed_top_edits.py``) is generated from the signed-off netlist and placement.
The ECO stage (``flow/common/framed_eco.tcl``) locks the standing cells, applies the
edits, places the new cells, repairs them with every standing cell and net held,
reroutes the changed nets and refills.

Partition
---------

Each lane's cells that read a tap's valid (taps 1 to 15) are found through the valid
register's repeater tree and split by the lane whose group registers they reach: 527
cells of lane 0 and 532 of lane 1, none shared. They move to gated copies of the valid
(one AND or NAND per eight cells, by polarity), and the 208 repeaters left without
loads are removed. Tap 0 has no valid in the netlist, so the beam select's output of
each of its 32 bits gets an AND per lane: a zero word rotates to zero under every
code, and the +1 of an inverted term cancels the inverted zero.

The first placement put the window logic at one point and fed it from the late
next-slot decode (4.0 ns) without a buffer. Its added load slowed the standing decode
and the mask logic missed by 2.06 ns. Isolating every input behind a buffer at its
driver, placing the logic at the mean of what it connects to, and repairing the new
nets alone left 0.165 ns. Moving the tap-0 ANDs beside the beam select brought 0.178 ns,
and a repair round on the routed wires 0.215 ns, in the router's extraction. In
sign-off's the worst path is now the valid of tap 1 into lane 1's group sum (+0.121 ns
in the first recorded run), through the lane's buffer and its gate; the complex
multiply stays at +0.177 ns.

The 33 new flops first went into one chain, which then held 690 flops against 657 in
the others, and the floorplan check failed on the imbalance. They are now shared out,
five or six to each chain at the chain's flop nearest to them (662 and 663 flops).

Two faults were found by sign-off's checks and mended in the scripts:

- lag[4] resets to 1, so its flop holds the complement; the first window logic read
  its output as lag[4], and equiv failed on all 32 window registers. Such a register
  now enters through an inverter.
- New names carried unescaped brackets, which the DEF and the netlist read as bus bits:
  106 nets had no parasitics and IR drop could not map the layout. New names are now
  escaped as the database keeps the netlist's own.

Top
---

The gate's update enable is found by its function among the nets ahead of step_valid:
take is the net ``_04030_``, and one AND with the gate's output drives its loads. The
hold's change of beam (design review B1) is ``_14235_``, replaced by the comparison
with the beam selected a cycle earlier. The write strobe, the lag write and the read
data are found and checked the same way, and each new term is ORed in only where the
old value is shown to be 0.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Attempt
     - Change
     - Worst setup after routing
   * - 1
     - logic at the mean of its connections, plain synthesis
     - -4.64 ns: the gate's compare and sums came out as ripple chains, since
       synthesis saw no load on the update enable's output
   * - 2
     - output delays on the logic's outputs, sums kept as modules
     - -4.75 ns: kept modules are built without their context, as ripple chains
   * - 3
     - sums written as parallel-prefix cells, all logic at one point
     - -1.76 ns; 429 cells legalized up to 178 um away, 9,900 router faults at the
       first pass
   * - 4
     - free room filled bin by bin in the netlist's order
     - -1.98 ns: connected cells far apart, wires five times too slow
   * - 5
     - bins filled ring by ring in depth-first order
     - -0.61 ns; the gated registers clocked 0.8 ns late
   * - 6
     - clock gates split by eight, two levels above the leaves
     - -0.63 ns
   * - 7
     - repair rounds on the routed wires
     - -0.08 ns in the router's extraction; sign-off's read -0.32 ns on hold_end,
       -0.21 ns on the read data and -0.19 ns on the update enable
   * - 8
     - smallest buffers on the inputs, taps on existing buffered copies, repair
       margin 0.35 ns for the extraction's gap, the group in the nearest room at
       least 60% free
     - sign-off -0.18 ns, read_hold[28] alone: a standing net of the read data
       (``_26834_`` to ``_26836_``) 24 fF longer, pushed aside by the router
   * - 9
     - the group's room kept clear of every cell of the read data's cones
     - sign-off +0.004 ns setup, +0.066 ns hold, 0 endpoints missing; +0.070 ns
       once the partition's chains were balanced (its views changed slightly)

Sign-off's extraction read the new paths 0.3 to 0.4 ns slower than the router's, and
the repair rounds now keep 0.35 ns over the router's figure. The standing paths that
failed on the way (hold_end, the read data) had no new cell on them: the router's
detailed pass had pushed their wires aside among the new cells, and an added pin on a
register's output rerouted that net (25 fF more on access_addr[1]).
