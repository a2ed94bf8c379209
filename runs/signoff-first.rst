First whole sign-off
====================

We ran the whole sign-off for the first time on the route-1 layout (see
"First routed layouts"), with ``signoff run signoff/haro_fcm.toml -j 8``
on a copy of commit 3a8f5b7 holding that layout's DEF and GDS and the
synthesized netlist it was built from. The copy kept the files steady while
the layout work went on. The run took about an hour, 49 minutes of it in
the kit's DRC deck with its extra rules, and ended in ``SIGNOFF FAIL``. Every layout, timing
and deck check passed. What failed was the bench's reset test and the
checks that need the whole bench to pass, and the comparison of a netlist
that was older than the RTL.

Verdict
-------

::

    PASS  slack        39 of 39 items passed, 318 s
    PASS  drc          3 of 3 items passed, 3536 s
    PASS  lvs          13 of 13 items passed, 1092 s
    PASS  ir           2 of 2 items passed, 769 s
    ERROR coverage     1 of 2 items passed, 130 s
    OPEN  bench        15 of 16 items passed, 135 s
    ERROR mutants      0 of 1 items passed, 343 s
    FAIL  gatesim      20 of 24 items passed, 566 s
    FAIL  rtl          4 of 6 items passed, 940 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL haro_fcm (not signed off): 24 passed; failed: coverage, mutants, gatesim, rtl, record; open: bench

========================================== ================ =====================================
item                                       result           cause
========================================== ================ =====================================
bench ``test=vec_reset``                   fail (open)      a bench fault: the reset thread's
                                                            own read moved the acknowledge time
                                                            that the test compared (fixed in
                                                            the bench at 7266b4f)
coverage, mutants                          error            both need every bench run to pass
gatesim ``vec_reset`` on both netlists     fail             the same bench fault
gatesim ``nested`` on both netlists        fail             netlist from the RTL of 789e2f4,
                                                            before the loop-end fix
rtl registers and macros                   925 of 7,074     the same stale netlist (``u_seq``)
                                           registers differ
record                                     error            no row in ``runs/signoff.csv`` yet
========================================== ================ =====================================

The layout figures all lie inside their limits.

=============================== ================ ===================
figure                          measured         limit
=============================== ================ ===================
setup slack, ``func`` at slow   0.852 ns         0
hold slack, ``func`` at fast    0.048 ns         0
setup slack, ``shift`` at slow  5.707 ns         0
``clk_vec`` mean arrival, slow  1.459 ns         2.7 ns (insertion)
``clk_vec`` skew                0.393 ns         0.6 ns
port skew                       0.273 ns         0.5 ns
static IR drop                  0.159% (1.9 mV)  3%
DRC markers, main and extra     0                0
utilization                     70.1%            56%
power, workload                 43.8 mW          none
=============================== ================ ===================

The utilization is the sign-off tool's figure, with the clock tree and the
repair buffers counted. The 56% target is held on the placed design by the
floorplan check, which read 66.8% on this outline.

Worst paths
-----------

The worst setup paths are the reads of ``u_lbuf1``, which take 6.8 ns in
the macro before one buffer and the DOUT register south of it. The worst
hold paths are the comparator inputs, which enter at the south edge and are
sampled by the capture registers of the pin slices with no logic between.

======================================================= ======== ================
path                                                    slack ns corner
======================================================= ======== ================
``u_lbuf1.u_macro`` to ``u_seq.dout1_q[25]``            0.852    slow, setup
``u_lbuf1.u_macro`` to ``u_seq.dout1_q[15]``            0.974    slow, setup
``pch_cmp_lo[2]`` to ``gen_pin[2].u_pin.capture_lo``    0.048    fast, hold
``u_bitmap.wr_word[1]`` to ``u_bmap0.u_macro``          0.063    fast, hold
``pch_cmp_hi[1]`` to ``gen_pin[1].u_pin.capture_hi``    0.063    fast, hold
======================================================= ======== ================

Our own checks
--------------

The scripts of ``make signoff`` ran on the same layout, by hand.

======================================== =======================================================
check                                    result
======================================== =======================================================
scan shift, routed netlist               pass, eight chains (7 x 1,036 or 1,037 and 71 registers)
reset check, RTL and both netlists       pass, 297 samples each, no unknown control output
``clk_vec`` insertion and skew, slow     1.734 ns latest, skew 0.388 ns, pass
``clk_vec`` insertion and skew, fast     0.838 ns latest, skew 0.295 ns, pass
rule counts                              clock trunks 42, padding 0, reserved tracks 0: fail
======================================== =======================================================

Our clock figures take each arrival midway between early and late. The
mean at slow (1.463 ns) and the skew (0.388 ns) lie within 5 ps of the
sign-off tool's. Each check was also seen to fail on its bad input: the RTL
copy without the ``cfg_ack`` reset, and limits of 0.05 ns and 0.001 ns for
the clock.

Next run
--------

The bench fault behind ``vec_reset`` and the loop-end fault behind
``nested`` are fixed since, the first in the bench and the second in the
RTL, and from route-2 on only three clock trunk
shapes at the ``clk_vec`` port are left of the 42. The next run is ``make signoff`` from a clean checkout, which
synthesizes the current RTL and rebuilds the layout before the sign-off, so
the rtl and gatesim checks compare a netlist of the same RTL. Coverage and
mutants then run for the first time, and the run records its figures in
``runs/signoff.csv``.
