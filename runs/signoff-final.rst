Sign-off at commit 0032220
==========================

We ran ``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` in a fresh clone
of commit 0032220, with the locked limits beside it. It synthesized the
frozen RTL, built the layout through the ECO stage and the hand-off views
in about three minutes, ran the whole sign-off (65 minutes, 51 of them in
the kit's DRC deck with its extra rules), and then the project's own
checks. The run is named signoff-final in the runs table, and its figures
are in ``runs/signoff.csv``.

Verdict
-------

::

    PASS  bench        16 of 16 items passed, 39 s
    PASS  coverage     3 of 3 items passed, 130 s
    PASS  mutants      2 of 2 items passed, 705 s
    PASS  gatesim      24 of 24 items passed, 382 s
    PASS  slack        39 of 39 items passed, 180 s
    PASS  clocks       16 of 16 items passed, 372 s
    PASS  ir           2 of 2 items passed, 635 s
    PASS  lvs          13 of 13 items passed, 998 s
    PASS  drc          3 of 3 items passed, 3033 s
    SIGNOFF PASS haro_fcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The two items that failed at commit da41090 are gone. The clock slew of
355 ps at ``u_seq.dout1_q[1]`` came from one leaf net that took registers
on both sides of ``u_lbuf1``, and the tree now keeps leaf clusters under
80 um across (70 ps worst at typical). The record check had no row, and
this run wrote it.

Figures
-------

=================================== ================== ==================
figure                              measured           limit
=================================== ================== ==================
setup slack, ``func``, slow         0.644 ns           0
hold slack, ``func``, fast          0.085 ns           0
setup slack, ``shift``, slow        6.095 ns           0
hold slack, ``shift``, fast         0.085 ns           0
``clk_vec`` mean arrival, slow      1.514 ns           
``clk_vec`` skew                    0.201 ns           0.6 ns
port skew                           0.118 ns           0.5 ns
clock slew, typical                 69.9 ps            150 ps
static IR drop                      0.111% (1.33 mV)   3%
DRC markers, main and extra rules   0                  0
router markers, antenna faults      0, 0               0, 0
synthesized cells, logic cells      31,005, 29,807     90,000 logic
power, workload                     41.6 mW
lines and branches covered          99.3%, 99.3%       90%, 90%
mutants caught, all and control     30 of 30, 17 of 20 26, 14
=================================== ================== ==================

The worst setup path is the read of ``u_lbuf0`` into ``u_seq.dout0_q[58]``
and on to ``u_seq.s0_data[11]``. The read registers of ``u_lbuf1`` sit
south of that macro while its pins face north into the channel, so every
DOUT bit detours round the strip. The slack is enough, and we left the
placement as it is.

Own checks
----------

============================================ ====================================================
check                                        result
============================================ ====================================================
scan shift through all eight chains, routed  pass
reset check, RTL, synthesized and routed     pass, 297 samples each, no unknown control output
``clk_vec`` insertion and skew, slow         1.602 ns latest (limit 2.7), skew 0.199 ns: pass
``clk_vec`` insertion and skew, fast         0.707 ns latest, skew 0.140 ns: pass
rule counts                                  clock trunks 0, padding 0, reserved tracks 0
floorplan and scan check                     pass, 56.6% utilization
============================================ ====================================================

Each own check first rejected its bad input in the same run: the RTL copy
whose ``cfg_ack`` has no reset, clock limits below the measured figures,
and the placed layout with seven faults put in.

Left open
---------

Three control mutants survive. Two sit in the high halves of the fail
counters and need over 260,000 fails on one pin, which no short run
reaches. The third (``out_valid`` of pin 15 stuck at 1 for the slot epoch)
writes the epoch of a slot that is marked invalid at the same edge, and
random runs showed no difference at the ports, but no proof was made. Four
or more vectors in a row that each end two loops, with loops waiting in the
stack memory, still cost one cycle at ``pch_``, as the interface states.

Flow scripts after the sign-off
-------------------------------

Commit d434c2e moved the stages' setting lookups, corner loading, don't-use
list and GDS merge into procedures of the flow settings. ``make signoff``
in a clean clone of that commit rebuilt a final DEF byte for byte equal to
the one signed off here (the GDS differs in its header's time stamp). The
whole sign-off of that build (sign-4 in the runs table) again gave SIGNOFF
PASS with the same 18 recorded figures, and every own check passed.
