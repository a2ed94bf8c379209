Slew and load at sign-off's RC corners
======================================

Route-3 is ``make final`` at commit 3b1b4a7, the first run on the enlarged
core of 1,968 x 1,312 um. It routed without a DRC marker or antenna fault,
the ECO stage found nothing to repair, and sign-off's timing, clock,
routing and antenna checks passed. The electrical check failed::

    fail slew/func/slow_1p08V_125C: 6 pins over; worst _25697_/A 2.681 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer2676/X 300.9 fF (at most 300)

Cause
-----

Both nets cross an SRAM strip. ``_02192_`` runs from an ``sg13g2_nand3_1``
at (139, 357) under ``u_lstate`` to a buffer at (156, 486) above it, and
``net2668`` from a ``sg13g2_buf_1`` in the loop-buffer channel at
(231, 1072) to a gate at (236, 834) under ``u_lbuf1``. The macros close
Metal1 to Metal4, and Metal5 runs across, so a vertical net has to go round
the strip, and 130 um or 240 um of distance become 0.18 pF and 0.28 pF of
wire.

Our stages saw none of this, because they timed both corners with the
nominal extraction. Sign-off times the slow corner with maximum RC and the
fast corner with minimum RC, which move the extracted capacitance by about
12%, and that carried the two nets over the limits. The same nets passed
repair on global routes, where their estimate sat just under the limits.

Fix
---

The routing and ECO stages now read a copy of the SPEF for each corner
with the capacitance unit scaled by 1.12 (slow) and 0.88 (fast), and the
repair on global routes keeps 15% of every slew and load limit in hand.
With the corners right, the ECO's hold margin comes down from 0.05 to
0.02 ns. Route-4 took route-3's clock tree database through the new
routing, finishing and ECO scripts, run by hand and still with the second
hold pass described below, so its row in the table of runs names no
commit. Detailed routing still left six nets
over the limits at the scaled slow corner, and the ECO repaired them with
four buffers, three resized cells and seven hold cells, all routed again
without a marker:

=================================== ============ ============
figure                              route-3      route-4
=================================== ============ ============
sign-off electrical                 FAIL, 7 pins PASS
sign-off setup slack, func slow     0.887 ns     0.658 ns
sign-off hold slack, func fast      0.062 ns     0.070 ns
our setup WNS after the ECO         0.952 ns     0.433 ns
our hold WNS at fast after the ECO  0.050 ns     0.077 ns
ECO changes                         none         4 buffers, 7 hold cells
clock trunk shapes (rule script)    3            3
clock skew, port skew (sign-off)    0.217, 0.118 0.217, 0.123
=================================== ============ ============

Our figures for route-3 are at the nominal extraction and those of
route-4 at the scaled corners. At the scaled corners our hold figure lies
within 10 ps of sign-off's, while our setup figure is 0.22 ns short of it,
so the stages now err on the safe side for setup.

We also tried a second hold repair on global routes, after legalization.
It reached the 0.10 ns margin on the estimate, but the next incremental
route took 79 ps off ``u_lbuf0.u_macro/A_DIN[5]`` again, and the extracted
hold came out the same, so we dropped it and leave the last hold cells to
the ECO.

Not checked
-----------

The kit's decks, the power grid and IR drop have not run on route-3 or
route-4. The sign-off runs of route-3 and route-4 read their layouts from
exports of the commits, since the working tree held RTL edits in progress.
