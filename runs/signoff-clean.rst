Sign-off from a clean checkout
==============================

This is the first ``make signoff`` from a fresh clone of commit da41090
(``ALIGN_DEPTH`` 24, six loop stack levels in registers, the core of
1,968 x 1,312 um). It synthesized the RTL, ran every layout stage to the
ECO, wrote the hand-off views and then ran the whole sign-off and our own
checks. Synthesis, the layout stages and the views took under three
minutes, and the sign-off took 51 minutes, most of it in the kit's DRC
deck with its extra rules. The first attempt stopped at the sign-off step, because a clean
checkout has no ``build/signoff`` folder, so that step was run again by
hand on the same build after the fix.

The run ended in ``SIGNOFF FAIL`` with 28 checks passed and two failed.

::

    FAIL  clocks       14 of 16 items passed, 386 s
            fail slew/func/typ_1p20V_25C: 354.96 ps (at most 150), u_seq.dout1_q[1]$_DFF_P_/CLK; 3 of 6500 pins over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for haro_fcm: run once with --record, and commit it
    SIGNOFF FAIL haro_fcm (not signed off): 28 passed; failed: clocks, record

Everything that failed in "First whole sign-off" passes now: the bench,
coverage (99.3% of lines, 99.3% of branches), mutants (30 of 30, and 17 of
20 in control logic), gate simulation on both netlists, and the comparison
of the final netlist with the RTL.

Clock slew
----------

Three ``u_seq.dout1_q`` registers reach a clock slew of 355 ps at the
typical corner against 150 ps. They sit on the leaf net
``clknet_leaf_329_clk_vec``, which the tree builder gave six registers in
the channel between ``u_lbuf0`` and ``u_lbuf1`` and three more below
``u_lbuf1``. The macro blocks Metal1 to Metal4, so the router took that
leaf round it, with 1,697 um of Metal5 and 850 um of Metal4 on one
``sg13g2_buf_16``. A leaf should never span a macro. Clustering the sinks
on each side of a macro apart, or giving the three south registers a
buffer of their own, should clear it.

Figures
-------

=============================== =============== ===============
figure                          first run       this run
=============================== =============== ===============
setup slack, ``func`` at slow   0.852 ns        0.324 ns
hold slack, ``func`` at fast    0.048 ns        0.080 ns
``clk_vec`` mean arrival, slow  1.459 ns        1.581 ns
``clk_vec`` skew                0.393 ns        0.345 ns
port skew                       0.273 ns        0.244 ns
clock slew, typical             57 ps           355 ps
static IR drop                  0.159%          0.157%
utilization                     70.1%           59.4%
logic cells                     33,923          29,807
power, workload                 43.8 mW         42.4 mW
DRC and LVS                     clean           clean
=============================== =============== ===============

======================================================= ======== ================
worst paths of this run                                 slack ns corner
======================================================= ======== ================
``u_lbuf1.u_macro`` to ``u_seq.dout1_q[10]``            0.324    slow, setup
``u_seq.s1_source[1]`` to ``u_seq.s0_data[1]``          0.466    slow, setup
``u_bitmap.wr_word[5]`` to ``u_bmap0.u_macro``          0.080    fast, hold
``u_seq.level[5][38]`` to ``u_lstate.u_macro``          0.181    slow, hold
======================================================= ======== ================

Our own checks
--------------

========================================== ==========================================================
check                                      result
========================================== ==========================================================
scan shift, routed netlist                 pass, 7 chains of 918 or 919 registers and one of 71
reset check, RTL, synthesized and routed   pass, and the RTL copy without the ``cfg_ack`` reset fails
``clk_vec`` insertion, slow and fast       1.837 ns and 0.855 ns, pass
``clk_vec`` skew, slow and fast            0.351 ns and 0.203 ns, pass
rule counts                                clock trunks 3, padding 0, reserved tracks 0, fail
floorplan and scan check                   pass
========================================== ==========================================================

The three clock trunk shapes are the pin access of the ``clk_vec`` port
itself. Since commit 0032220 the rule script counts that as pin access,
and it then counts 0 on this same layout.

Next run
--------

The next run follows the clock tree fix, as ``make signoff
SIGNOFF_ARGS=--record``, so that it also writes the first row of
``runs/signoff.csv``. Both items stand in the pending list until then.
