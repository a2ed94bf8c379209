Nets across the SRAM strips
===========================

With six loop stack levels held in registers (commit 94f257a) the
sequencer grew, and route-5, ``make final`` at cc8d5b5, stopped before the
detailed route::

    route: global route setup WNS -0.558 ns at slow, at u_seq.s0_data[9]$_DFFE_PP_/D
    route: setup misses by more than 5% of clk_vec at global route, no detailed route

Repair on global routes had ended at +0.269 ns. The miss appeared only
after the changed nets were legalized and routed again. On the failing
path a buffer that repair had put in the loop-buffer channel, at
(338, 1074), drives a gate at (325, 843) under ``u_lbuf1``. The macro
closes Metal1 to Metal4 and Metal5 runs across it, so the net goes round
the strip and carries 0.53 pF::

    0.533    1.593    0.842    8.840 ^ rebuffer8230/X (sg13g2_buf_2)
    0.004    0.122    1.390   10.231 ^ _35350_/X (sg13g2_a21o_1)

The sequencer lies under ``u_lbuf1``, while the macro's pins and most of
the loop-buffer registers face the channel above it. Even the read
registers sit on the wrong side: ``u_seq.dout1_q`` has its median at
y = 854 um, under the macro (868 to 1,060 um), so every DOUT bit of
``u_lbuf1`` also goes round the strip.

Fixes
-----

Repair on global routes now runs twice, and the second round sees the
detours of the first round's buffers. On route-5's clock tree database
that gave -0.113 ns at global route and 0.140 ns after extraction at the
scaled slow corner (route-6). Sign-off then passed timing, electrical,
routing and antenna, and failed the clock check::

    fail slew/func/typ_1p20V_25C: 354.96 ps (at most 150), u_seq.dout1_q[1]$_DFF_P_/CLK; 3 of 6500 pins over

The tree builder had put ``dout1_q[1]``, ``[4]`` and ``[5]`` under y = 855
into one leaf with five registers of the channel at y = 1,075, driven from
the channel. It measures straight lines, and its leaf wire went round the
strip like the data nets. The builder now keeps leaf clusters under 80 um
across, less than the height of any strip, and route-7 ran with that from
the placed database of route-5.

============================================ ============= ============= =============
figure                                       route-5       route-6       route-7
============================================ ============= ============= =============
setup WNS at global route                    -0.558        -0.113        -0.092
our setup WNS after the ECO, scaled slow     -             0.140         0.469
our hold WNS at fast after the ECO           -             0.077         0.074
sign-off setup slack, func slow              -             0.324         0.644
sign-off hold slack, func fast               -             0.080         0.085
sign-off clock slew at typical               -             355 ps        70 ps
sign-off clock skew, port skew               -             0.345, 0.244  0.201, 0.118
clock trunk shapes (rule script)             -             3             3
============================================ ============= ============= =============

Route-8 is ``make final`` at commit 2fa07fb, written to ``build/final``.
It is route-7 again, figure for figure, and it is the layout that we hand
on: sign-off's five checks pass with 0.644 ns of setup slack (func, slow)
and 0.085 ns of hold slack (func, fast), a mean ``clk_vec`` latency of
1.51 ns at slow and a skew of 0.20 ns.

The ECO stage now fails when its repair round leaves an item open. Run on
a copy of route-8's finished database with ``ECO_HOLD_MARGIN=0.30``, it
put in 7,628 hold cells, routed them without a marker, reached 0.188 ns
of hold at the fast corner and stopped with exit status 1, as it should.

The real cure lies in placement: read registers at the pin edge of the
macro, as the specification asks, and the logic that feeds the loop-buffer
addresses on one side of the strip. Our stages only pay the detours.

Not checked
-----------

Route-6 and route-7 ran from the scripts in the working tree on route-5's
databases, and their sign-off runs read exports of the commits. The kit's
decks, the power grid and IR drop did not run on these layouts.
