Port proofs of the partition's mutants 99 and 105
==================================================

Sign-off's mutation test of the release 1.2 partition left two control mutants alive
in close_4, where close_3 had proved one and set the other aside by rule. Both change
only the beam label of a sample that is not valid:

- 99, diff_product.sv:123: ``valid[8]`` held at 1 in the load enable of
  ``u_diff_product.out_beam`` alone. ``out_product``, ``out_clip`` and ``out_count``
  keep their enable.
- 105, psum_engine.sv:81: ``start`` held at 1 in ``start ? in_beam : beam[0]``, so
  ``u_psum_engine.next_beam`` always takes ``in_beam``.

We proved both equivalent to the original at the ports of ``subarray_corr``, with
``scan_en``, ``test_mode`` and ``scan_in`` left free. No bench test can catch them.
Run mutant_proof_1 is ``make prove-mutants`` on the patched copy that ``make
framed-src`` writes (build/framed/src/rtl), at N_LANES = 2 as the flow builds it.

Miter
-----

``scripts/prove_mutant.sh`` copies the patched RTL twice and edits one line of the
second copy with sed, after checking that the line reads as expected. For mutant 99
the assignment of ``out_beam`` moves out of the ``if (valid[8])`` block, and for 105
``start ?`` becomes ``1'b1 ?``. Yosys elaborates each copy with read_slang, the two
are joined in one miter (``scripts/mutant_miter.py``), and sby proves its assertions.
The tools were Yosys 0.69, SBY 0.68 and Yices 2.7.0.

=========================  =================================================================
Part                       Model in the miter
=========================  =================================================================
Inputs                     Shared by both copies, free in every cycle
Reset                      ``rst_n`` low in the first cycle, free after it
Scan and test inputs       Free (functional and test modes both covered)
Registers                  Any power-up value, the same in both copies
Kit clock gates            Taken as the enable (GATE or SCE) of the flops behind them
SRAM macros                Cut at their pins, with the same free read data for both copies
Asserted every cycle       Every output port equal; every SRAM pin that the macro acts on
                           equal (below); the invariants of each mutant
=========================  =================================================================

The SRAM rule follows the kit's behavioural model. The BIST pins are read while
``BIST_EN`` is high. ``BIST_EN`` and the selected MEN must agree in both copies, WEN, REN
and the address must agree while MEN is high, and the mask and the masked write data
must agree while MEN and WEN are high. Under that rule both copies write the same words
and read the same addresses, so their memories hold the same contents. The read data
is therefore equal in both, and a free value shared by the two covers every content.
The wrappers' access-rule assertions are bench checks and were left out.

Registers that stay equal are merged: the mutant's copy reads the original's register,
and the miter asserts that the two next-state values agree in every cycle outside
reset. By induction on the cycles the merged miter has the traces of the one with two
registers. A register listed for the mutant keeps both copies, from an equal start.

Mutant 105 needs one more step. Its beam register feeds the tap history's read select
and the lane adders, whose sums differ between the copies while the slot sequence is
idle. The script splits the logic that reads the mutant's ``beam[0]``: every register
fed through it takes, while ``active[0]`` is high, the same logic fed from the
original's ``beam[0]``. That is the same value, because invariant ``beam_in_stage_0``
(below) holds the two registers equal there, and the proof holds the miter to that
invariant. The copied logic then merges with the original's, and the lanes need no
adder-against-adder proof.

Invariants
----------

All are assertions of the miter and proved with it.

==========  ======================  =======================================================
Mutant      Invariant               Statement
==========  ======================  =======================================================
both        register pairs          Every merged pair has equal next states outside reset
99          beam_with_product       With ``product_valid`` high, both copies hold the same
                                    ``product_beam``
105         beam_in_stage_0 to 3    While ``active[k]`` is high, both copies hold the same
                                    ``beam[k]``
105         group_sums              While ``active[1]`` is high, the lanes' group sums agree
105         lane_sums               While ``active[2]`` is high, ``lane_sum_i/q`` agree
105         partial_sums            While ``active[3]`` is high, ``result`` agrees
105         product_holds_beam      In the original, while ``active[0]`` is high, the slot
                                    is not the last and no product is valid,
                                    ``product_beam`` equals ``beam[0]``
==========  ======================  =======================================================

``product_holds_beam`` is what keeps 105 harmless: admission spaces samples by four
cycles, so a new product can reach the partial-sum engine within a slot sequence only
together with a flush, which ends the sequence.

Results
-------

=========================  ===============  ==============================  =========
Mutant                     Verdict          Method                          Time
=========================  ===============  ==============================  =========
99, diff_product.sv:123    proved           k-induction (smtbmc, yices), 1  57 s
                                            step, 200 pairs merged, 1 apart
105, psum_engine.sv:81     proved           k-induction (smtbmc, yices), 1  8 s
                                            step, 183 pairs merged, 18
                                            apart, 260 cells split
252, psum_engine.sv:252    counterexample   bounded check, 24 cycles        20 s
=========================  ===============  ==============================  =========

::

    MUTANT-PROOF diff_product_123 PROVED equivalent at the ports with smtbmc yices in 57 s
    MUTANT-PROOF psum_engine_81 PROVED equivalent at the ports with smtbmc yices in 8 s
    MUTANT-PROOF psum_engine_252 COUNTEREXAMPLE in 20 s, trace .../psum_engine_252/prove/engine_0/trace.vcd
    MUTANT-PROOFS PASS

The whole target took 171 s, about 60 s of it to rebuild the patched copy. The same miters
passed with sby's ``abc pdr`` as a cross-check (PROVE_ENGINE): 14 s for 99 and 91 s
for 105. The script exits 0 only on sby's PASS in prove mode, 2 on a counterexample,
and 1 on anything else, a time-out or an undecided induction among them.

=============================  ================================  =========================
Run                            Mutant 99                         Mutant 105
=============================  ================================  =========================
close_3 (sign-off)             proved equivalent                 set aside by rule
close_4 (sign-off)             survived                          survived
mutant_proof_1                 proved equivalent at the ports    proved equivalent at the
                                                                 ports
=============================  ================================  =========================

Failing input
-------------

The check was run on psum_engine.sv:252, ``g_group[1].total_i[1]`` held at 0, which the
bench catches. The mutated line masks bit 1 of ``total_i`` in group 1, and
``u_psum_engine.result`` keeps both copies. The prove-mode base case is one cycle
deep, so the target runs this mutant as a bounded check of 24 cycles, and it must end
in a counterexample:

::

    failed assertion miter.sram_u_psum_ram1_u_macro_B_write ... step 18
    step 1: cfg_wdata=1 cfg_we=1 in_valid=1 rst_n=1 test_mode=1 ...
    step 5: cfg_wdata=0x80882c04 in_beam=0 in_iq=0xe144f in_phasor=0xba17a2 in_valid=1 ...
    MUTANT-PROOF psum_engine_252 COUNTEREXAMPLE in 20 s

In cycle 18 the copies write ram1 with different partial sums. As a second check on the split, an observable variant of 105
(``start ? in_beam : ~beam[0]``) with the same invariants and split failed the
induction on ``beam_in_stage_0`` and the read addresses, and the script exited 1.

What failed first
-----------------

- The team's equivalence checker did not decide either mutant. For 105 it reported a
  difference at ram0's read address in a cycle where the read enable is low in both
  designs, since it compares a macro at its pins in every cycle. For 99 it found no
  relation between the registers within its budget. The job and verdicts are in
  Tools, section Mutants 99 and 105.
- With each register pair kept apart and started equal, the base case of 105 stalled
  in its second cycle and had not finished after 15 minutes. Merging the equal pairs,
  which leaves one copy of the data path, fixed that.
- Without the split, the induction of 105 had no answer after 12 minutes with yices, 8
  with z3 (4.13.3) and 8 with ``abc pdr``, which had left the group sums, the lane sums
  and ``clip_seen`` open. Those runs were stopped.

Not checked
-----------

- The proofs cover the RTL of the patched copy, not a netlist, and the mutants as this
  script writes them from sign-off's descriptions. Sign-off's own mutated sources were
  not compared with these edits.
- The logic is two-valued. An unknown that a four-state simulator would carry, such as
  mutant 99 loading ``beam[8]`` before the first sample, is not modelled. It cannot
  reach a port in two-valued logic.
- The SRAM is modelled by its pin rule alone. Its timing and ``A_DLY``/``B_DLY`` are
  compared as pins, not modelled.
- Clock gates are taken as enables, which the latch in each gate provides when its
  GATE and SCE settle before the rising edge. Glitches are not checked here.
- Why sign-off's verdict on these mutants changes from run to run was not tested.
  Sign-off's function help says that a mutant whose proof is still undecided after
  about a minute stays a survivor, and close_4 ran beside a CI run. Mutant 99 took
  57 s here.
