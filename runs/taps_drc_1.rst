Extra DRC rules on the tap ECO's GDS
====================================

The top's release bar leaves out the kit's extra DRC rules above 10,000 cells, and
the whole runs of the top set ``decks.extra_rules = false`` for the same reason. They
had never run on the top. This run took them once on the tap ECO's GDS
(build/flow_taps/10_taps.gds, commit 1259c8b), with the configuration
signoff/compass_acq_taps_drc.toml, which differs from the ECO's only in
``extra_rules = true``::

    signoff run signoff/compass_acq_taps_drc.toml --only drc --out build/signoff/compass_acq_taps_drc

It ran beside the ECO's own sign-off run, on the machine's other cores, and took
3,582 s. The kit's maximum rule set runs in six parts on one core each; the longest
took 2,625 s and used up to 2.9 GB.

::

    PASS  drc          3 of 3 items passed, 3582 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules; markers in .../compass_acq_taps_drc/drc
            note: black boxes, not checked inside: subarray_corr (passed in .../subarray_corr_full/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    figures: drc_violations=0

862 rules ran, against the 590 of the main rules in the ECO's whole run (taps_1), and
none gave a marker, in the ECO's TopMetal1 and TopMetal2 or in the 1.0 base layers.
Nothing had to be mended. The partitions are black boxes here; their own whole runs
(close_1, close_2) keep the extra rules. Density rules were not run, as in every run
of the top: the block carries no metal fill and is filled at chip level.
