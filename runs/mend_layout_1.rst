Layouts of the mended top
=========================

Commit 41492e6 takes the ``clk_up`` synchronizers' reset from ``u_reset`` and rounds the
noise floor's updates, in release 1.0's RTL, so every patched release carries it. The
partitions do not change: the 160 MHz partition was rebuilt from the mended sources and
its netlist, DEF, GDS and routed netlist equal g160_close_1's (SHA-256 5e0e7471ccbb8b5d,
906b3a4219c99b91, e1a3b60a6174946d, c1af4624b9d65f05). The top was laid out anew at both
grades with the flow of the release before.

Top at 160 MHz
--------------

Synthesis of the mended top gave 21,624 cells (release 1.5: 21,563). Global route closed
at +0.135 ns after one repair round. After detailed routing, sign-off's timing failed on
four fe_ inputs (attempt m1, commit 2dd80d0, ``signoff run ... --only timing``)::

    FAIL  slack        41 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.20409 ns (at least 0), fe_sa3_iq[11] to
          u_fe_pocket.sample_iq[83]$_DFF_P_/D; 4 of 9931 endpoints miss, by 0.4947 ns in all

Each failing input carried two to four delay cells between its pin buffer and the pocket
register, from the hold repair that runs in every round at global route on estimated
wires: ``hold6189`` (dlygate4sd3_1, 0.700 ns at the slow corner), ``hold7984``
(dlygate4sd1_1, 0.265 ns), ``hold7433`` (dlygate4sd2_1, 0.329 ns) and ``hold7234`` (buf_1,
0.118 ns) on fe_sa3_iq[11]. On sign-off's parasitics the same path had 0.49 ns of hold to
spare at the fast corner. Release 1.5's top had 0.296 ns of setup on this class, so the
mend moved nothing on the path itself. The pocket's clock arrives 0.21 ns after the mean
at the fast corner and 0.21 ns before it at the slow one, which is why these inputs need
some hold padding at all. The cells' numbers come from three different repair passes, so
successive rounds each added to the path. Why each round still read a hold miss there
was not traced.

The ECO stage now trims such cells (commit eda8f9b, ``ECO_HOLD_TRIM``, 0.1 ns at the
160 MHz grade). On the routed database, every delay cell on a path short of 0.1 ns of
setup steps down to the next faster cell while every hold path through it keeps 0.1 ns.
The cells only shrink, so they keep their places, and their nets are routed again with
the ECO's other changes. Attempt m2 trimmed eight cells::

    ECO hold trim before wns_ns -0.240 hold_ns 0.033
    ECO hold trim cells: 8 (hold6183 hold6184 hold6186 hold6187 hold6189 hold6191 hold6192 hold7243)
    ECO hold trim after wns_ns 0.008 hold_ns 0.033

The ECO's figures are in the flow's mode, with both test inputs free. Sign-off's timing
of m2 (``--only timing``) passed with +0.105 ns of setup and +0.048 ns of hold. The worst
setup path is now the refinement's ``u_refine.ii_high[17]`` (+0.105 ns), and the fe_
inputs have +0.11 ns or more.

===============================  ==========  ==========  ==========
Top at 160 MHz                   1.5 (b6)    m1          m2
===============================  ==========  ==========  ==========
synthesized cells                21,563      21,624      21,624
global route setup (flow)        +0.263      +0.135      +0.135
sign-off setup                   +0.149      -0.204      +0.105
sign-off hold                    +0.077      +0.048      +0.048
delay cells trimmed              0           0           8
===============================  ==========  ==========  ==========

Top at 140 MHz
--------------

The 140 MHz top, laid out with release 1.4's flow, passed sign-off's timing at once
(``--only timing``): setup +0.287 ns and hold +0.082 ns, against release 1.4's +0.218
and +0.075 ns. The trim is not set at this grade.

Crossings
---------

With the mend, ``rst_n`` reaches only ``u_reset``, and the reset of both ``clk_up``
synchronizers comes from ``u_reset.stage[1]`` in the clk domain. Sign-off's crossing
check with the configuration before the change (commit 41492e6) failed on m2 as it
should::

    FAIL  crossings    7 of 9 items passed
          fail unlisted/func: 4 crossings with no [[crossing]] entry: u_reset.stage[1] (clk) to
          u_reg_port.u_clk_up.stage[1] (rp_clk), u_reset.stage[1] (clk) to u_tap_ctrl.u_clk_up.stage[1] (tp_tck).
          fail reset/rst_n: u_reg_port.u_clk_up.stage, u_tap_ctrl.u_clk_up.stage: matches no crossing
          that an earlier entry has not taken

With the entries of commit 2dd80d0 (``rst_n`` to ``u_reset.stage``, and a reset crossing
from ``u_reset.stage`` to both ``clk_up`` synchronizers) it passed, 10 of 10 items. The
constraints already bound clk to rp_clk and clk to tp_tck at one clk period.

Not judged here: the whole sign-off of each level and the own checks, which the closing
runs record.
