Layouts of the top with the mended noise floor
==============================================

Until commit f9689b1 only a correlation that did not hit moved a beam's noise floor, so
a floor seeded on silence or on weak noise stayed far below a later, stronger noise and
nearly every correlation hit (design review D3, runs/directed_3.rst). Every correlation
after seeding now moves the floor, a hit toward max(F, 1) x THRESHOLD / 16, and the
floor keeps 16 fraction bits. The update selects its target after the compare, so the
combiner gained a register stage (``update_diff``, ``update_floor``, ``update_shift``)
between the compare and the floor's adder. The partitions did not change, and their
layouts are those of releases 1.5.1 and 1.4.1 (SHA-256 of 6_final.def 906b3a4219c99b91
and fa8511704f15ed8f).

Both tops were laid out anew from synthesis on the development build, each attempt at
both grades side by side, and judged by sign-off's slack check on the routed top. The
floor's path set the limit twice, the flow's repair three times and the pin buffers once.

Attempts
--------

======  ==========================================  ===============  ===============
Name    Change                                      160 MHz top      140 MHz top
======  ==========================================  ===============  ===============
f1      RTL of f9689b1, flows of releases 1.5.1     +0.066 / +0.066  -0.035 / +0.048
        and 1.4.1
f2      f1 with a 0.8 ns slew limit at global       +0.091 / +0.040  +0.197 / +0.093
        route (both grades) and the 160 MHz
        grade's repair rounds at 140 MHz
f3      f2 with the RTL of 6ca827a                  +0.006 / +0.078  +0.277 / +0.082
f4      f3 with the partitions' reset branch kept   +0.043 / +0.046  +0.449 / +0.034
        (commits 2627539 and bf6e4ee)               (+0.137 alone)
f5      f4 with the branch fed by a copy of the     +0.153 / +0.070  +0.183 / +0.088
        reset's driving gate
f6      f5 with buf_4 pin buffers at 140 MHz        as f5            +0.098 / +0.080
======  ==========================================  ===============  ===============

Each figure is sign-off's worst setup / hold slack in ns over both modes and every
corner. Attempts f1 to f4 were judged with ``--only slack``, which times the
partitions' ``rst_n`` pins more leniently than the whole run: on f4 at 160 MHz it gave
+0.137 ns, and ``--only parasitics,slack`` and the whole run +0.043 ns on
``u_subarray0/rst_n``. From f5 on the attempts were judged with ``--only
parasitics,slack``.

f1. At 140 MHz the register port's ``access_wdata`` missed setup into a word gate of
the register file by 0.035 ns: a nor3_1 drove 85 fF at a 1.65 ns slew at the slow
corner, where the flow's own extraction had left the path 0.2 ns to spare. The 140 MHz
grade repaired once at global route and then routed every net anew, which the 160 MHz
flow stopped doing for this reason in release 1.5. At 160 MHz the register read mux
limited the top, an a22oi_1 and a nand4_1 on long nets at 0.9 and 1.5 ns slew::

    -0.0345 u_reg_port.access_wdata[0] -> u_reg_file.g_word[6].u_word_gate.u_cell (140 MHz)
    +0.0748 u_combiner.power_beam[0] -> u_combiner.check_diff[47] (140 MHz)
    +0.0660 u_reg_port.access_addr[2] -> u_reg_port.read_hold[21] (160 MHz)

f2. ``GRT_MAX_SLEW`` sets a 0.8 ns slew limit for the repair at global route, so a
minimum cell on a long net is sized or buffered where the estimate still passes the
library's limit. The 140 MHz top repairs to 0.1 ns in up to three incremental rounds, as
the 160 MHz top does. The floor's own paths then limited both tops::

    +0.0911 u_combiner.power_beam[1] -> u_combiner.check_scaled_high[27] (160 MHz)
    +0.1966 u_combiner.check_scaled_low[5] -> u_combiner.update_diff[42] (140 MHz)

The first is the beam's floor select, now 48 bits wide, into the threshold's multiply,
and the second the partial products' sum followed by the 49-bit subtract of T/16 - F.

f3. The RTL of 6ca827a registers the floor of the next correlation's beam in the power
stage (read with the square stage, three cycles before its write, which the partitions'
spacing of K = 4 cycles allows and an assertion watches), forms P - F in the check
stage, and adds the two partial products and the floor in one expression. The floor's
paths left the top's worst ten. At 160 MHz the reset of ``u_subarray3`` then came in
+0.006 ns, through some twenty repair buffers shared with the result stream's resets.

The placement stage gives the partitions' ``rst_n`` pins a branch of their own from a
buffer beside the reset's driver (release 1.5), but the placement's repair removes
buffers that it does not need for timing, and had removed that one, in the closing
layouts of releases 1.5.1 and 1.4.1 too (no such instance in their 5_place.def or
9_final.def). The branch pins then hung again at the far end of the reset tree.

f4. The branch buffer is dont-touch, and placement stops unless each partition's
``rst_n`` reaches it through buffers and inverters alone. It prints the chain::

    PLACE u_subarray0/rst_n branch: rebuffer2644 (sg13g2_inv_4) < rebuffer2646 (sg13g2_inv_1) < partition_reset_buffer (sg13g2_buf_4)
    PLACE u_subarray1/rst_n branch: partition_reset_buffer (sg13g2_buf_4)

The first whole sign-off of f4 at 160 MHz failed parasitics, gatesim, equivalence,
structure and the checks after them, because the buffer and its net were both named
``partition_reset`` and the written netlist could not be read (yosys: "Cannot add cell
\partition_reset because a signal with the same name was already created"). The buffer
is now ``partition_reset_buffer`` (bf6e4ee), which leaves the layout as it was.

The whole sign-off of f4 at 160 MHz then passed, but with +0.043 ns from
``u_reset.stage[1]`` to ``u_subarray0/rst_n``, under the 0.05 ns margin. The branch
buffer's input sat on the reset net, which the repair buffered with the buffer as one
more sink, so it came 2.5 ns after the net's driver, behind fifteen buffers::

    2.7430 ^ u_reset.stage[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
    2.9344 ^ _17865_/X (sg13g2_or2_2)
    3.0813 ^ fanout5331/X (sg13g2_buf_8)
      ... fourteen more buffers ...
    5.4093 ^ partition_reset_buffer/X (sg13g2_buf_4)        290.7 fF, 0.457 ns slew
    6.1803 ^ load_slew7215/X (sg13g2_buf_4)
    6.2151 ^ u_subarray0/rst_n (subarray_corr)              +0.0429 slack

f5. The branch now takes a copy of the reset's driving gate (``partition_reset_gate``,
the same or2 on the same inputs, beside it), which feeds a buf_16 branch buffer. Both
are dont-touch, and placement checks that each partition's ``rst_n`` reaches the buffer
through buffers and inverters alone and that the buffer takes the copy. At 160 MHz the
partitions' resets left the worst paths (the refinement's ``work_y``, +0.153 ns, is
now the worst). At 140 MHz the ``fe_`` inputs limited the top, each with a buf_1 pin buffer
driving 120 fF at a 0.76 ns slew ahead of a 0.95 ns delay cell, the cause that release
1.5 had mended at its own grade::

    7.4088 ^ input12/X (sg13g2_buf_1)
    8.3604 ^ hold6277/X (sg13g2_dlygate4sd3_1)
    +0.1834 fe_sa0_iq[17] -> u_fe_pocket.sample_iq[17]

f6. With its pin buffers fixed as sg13g2_buf_4 as well (``TOP_PIN_BUFFER_CELL``), the
140 MHz top placed differently, and the floor's T/16 - F came in at +0.098 ns, a
35-cell chain of the grade's area-mapped adders with an xor2_1 and an a22oi_1 each
driving some 50 fF. The ``fe_`` inputs then had more than +0.19 ns. The change was taken
back, so the 140 MHz top is f5, with +0.183 ns against the grade's bar of +0.10 ns and
below release 1.3's +0.309 ns, which release 1.4.1 had also missed (+0.287 ns).

Not judged here: the whole sign-off runs and the own checks, which the closing runs
record (runs/floor_close_1.rst).
