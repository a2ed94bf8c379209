First routed layouts
====================

The clock tree, routing, finishing and ECO stages ran for the first time on
the 1,860 x 1,240 um floorplan. Route-1 took the placed database of the
full netlist at ``ALIGN_DEPTH`` 32 (35,273 cells) through an early version
of ``flow/cts.tcl``, ``flow/route.tcl`` and ``flow/finish.tcl``, run by
hand, so its row in the table of runs names no commit. Route-2 is
``make final`` at commit 976ee12 from synthesis, at
``ALIGN_DEPTH`` 24 (29,950 cells). Both gave a layout with no router DRC
marker and no antenna fault, and both passed the timing, electrical,
clock, routing and antenna checks of sign-off. The clock trunk rule was
the one item that failed, and route-2 carries the fix for all but three
shapes at the ``clk_vec`` port.

Clock tree
----------

Both clocks get a tree of ``sg13g2_buf_*`` cells with at most eight sinks
under a leaf buffer, as the kit's fanout limit asks, and a skew bound of
0.30 ns. The SRAM clock pins end up on the register tree: at the slow
corner ``u_lbuf1`` is clocked at 1.21 ns and its capture registers at
1.30 ns. Hold repair after the tree (margin 0.10 ns, both corners loaded)
put 598 cells in, most of them on the SRAM inputs, and no endpoint was left
below the margin.

========================================== =============== ===============
figure (``cts:`` lines of the stage log)   route-1         route-2
========================================== =============== ===============
``clk_vec`` latency at slow                1.063-1.519 ns  1.124-1.578 ns
``clk_vec`` latency at fast                0.463-0.728 ns  0.483-0.718 ns
setup WNS after repair, slow               1.126 ns        1.160 ns
hold WNS after repair, slow / fast         0.171 / 0.098   0.221 / 0.094
========================================== =============== ===============

The latencies include the 5% derates, so their spread is wider than the
tree's own skew (0.31 ns by the tree builder on route-1).

Global route and congestion
---------------------------

We started from the adjustments that worked for IHP designs of this size
(0.65 on Metal2, 0.50 on Metal3, 0.15 on Metal4 and Metal5). No gcell edge
of route-1 is short of real tracks, but 652 edges are over the adjusted
capacity, by 1,825 tracks in all. A map drawn from the congestion report
puts nearly all of them in two places:

- the east mouth of the 70 um channel between ``u_lbuf0`` and ``u_lbuf1``,
  where the ``u_seq.dout*_q``, ``queue_data`` and ``u_vec_in.entry``
  buses turn into the central gap (up to 9 tracks over on Metal3);
- the 10 um strip between the west die edge and ``u_lbuf1`` and
  ``u_lstate``, which carries ``u_seq.dout0_q`` and ``dout1_q`` bits from
  the channel down to the sequencer (134% of what the detailed router can
  fill, the tightest spot of the die).

Lower adjustments on the same database only move the count (0.45, 0.35,
0.15, 0.15 gave 400 edges, and 0.30, 0.30, 0.10, 0.10 gave 351), because
both spots are made by the floorplan, not by the reserve. The detailed
router cleared them in any case, so we kept the adjustments. Usage after
global route on route-1 was 43.5% on Metal2, 51.7% on Metal3, 23.6% on
Metal4 and 19.0% on Metal5. The table of runs gives the overflow against
real tracks, with the tracks over the adjusted capacity in brackets. The
global route log of route-2 was overwritten by a later run, so for it we
only know that no edge was short of real tracks, since the router stops
otherwise.

Detailed route went from 1,529 markers to none in six passes and 23 s on
eight threads. The router then found 75 nets over the antenna ratio and
mended them with 76 metal jumpers and one diode.

Clock trunk rule
----------------

The rule script counted 42 clock trunk shapes outside Metal4 and Metal5 on
route-1. They came from three kinds of net:

- 38 shapes on 24 nets from a clock gate (``sg13g2_slgcp_1``) to the
  ``sg13g2_buf_16`` that starts its branch, 6 to 17 um apart, routed on
  Metal2 and Metal3;
- 2 shapes on one upper tree net whose buffers stand in one column, where
  the router ran a 20 um Metal2 wire through a gcell that had only a Metal4
  guide;
- 3 small shapes where ``clk_vec`` leaves its own Metal2 port pin.

The layer range is set, and the global routes keep to it outside the pin
gcells, so it is the detailed router that strays. Routing the trunk nets
first, without timing, changed nothing (42 again). Moving each clock gate
to the row next to its buffer cut the count to 14, but legalization left a
few gates two or three rows away. What worked was to take the wire off every
trunk net that has Metal2 or Metal3 more than a row from a pin, and route
those nets again with Metal4 as the lowest layer while everything else
stays. On the trial layout that took 6 s for six nets and left the wire length
of each layer within 0.1 mm, and route-2 routed 29 nets again this way. We kept that and dropped the gate moves.

=============================================== ============ ===============
layout                                          clock_trunks padding, tracks
=============================================== ============ ===============
route-1                                         42           0, 0
clock gates moved beside their buffers (trial)  14           0, 0
trial layout, trunks routed again               3            0, 0
route-2                                         3            0, 0
=============================================== ============ ===============

The three shapes that are left are the ``clk_vec`` port stub. The rule
script treats wire near an instance as pin access but not wire near a port
of the block, so it counts the port's own pin landing. That needs the
script to count a block pin like an instance pin, which is outside these
stages.

Sign-off figures
----------------

``signoff run signoff/haro_fcm.toml --only slack,electrical,clocks,routing,antenna``
passed all five checks on both layouts:

================================= =============== ===============
figure                            route-1         route-2
================================= =============== ===============
setup slack (func, slow)          0.852 ns        0.470 ns
hold slack (func, fast)           0.048 ns        0.069 ns
``clk_vec`` mean latency, slow    1.459 ns        1.473 ns
clock skew                        0.393 ns        0.271 ns
port skew                         0.273 ns        0.165 ns
clock slew                        57 ps           67 ps
wire length                       2.63 m          2.34 m
router markers                    0               0
================================= =============== ===============

The worst setup path of route-2 is the read of ``u_lbuf1``: its DOUT pins
face north into the channel, ``u_seq.dout1_q[22]`` sits 90 um south of the
macro, and one ``sg13g2_buf_4`` drives 341 fF to it, so the flop sees a
0.73 ns slew and a 0.51 ns setup time::

    6.7714    8.0855 ^ u_lbuf1.u_macro/A_DOUT[22] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.4007    8.6394 ^ load_slew8701/X (sg13g2_buf_4)
    0.2709    8.9103 ^ u_seq.dout1_q[22]$_DFF_P_/D (sg13g2_sdfrbpq_2)
   -0.5106    9.3800   library setup time
              0.4697   slack (MET)

The worst hold path of route-1 is a port path (``pch_cmp_lo[2]`` to its
capture register). Our own extraction read 15 to 17 ps more hold slack at
the fast corner than sign-off on both layouts, which is why the ECO stage
treats hold under 0.05 ns as open.

The ECO stage found nothing to repair on either layout. Its repair round
was run once on a copy of route-2 with ``ECO_HOLD_MARGIN=0.10``: it
inserted 854 hold cells for 23 endpoints, routed them with no marker, kept
the trunk count at 3, and raised hold at the fast corner from 0.086 to
0.137 ns.

Not checked
-----------

The kit's DRC and LVS decks, the power grid and IR drop, and the full
sign-off have not run on these layouts. Route-1's record rests on scripts
that differ from 976ee12 (no trunk reroute). Both layouts use a core that
the later floorplan change has since enlarged.
