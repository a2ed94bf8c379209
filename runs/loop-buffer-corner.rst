Loop-buffer corner, legalization and route overflow
===================================================

Run sign-6 signed off, but its layout had three weaknesses that a
different repair path could turn into a miss (run route-10 lost 1.06 ns at
global route). ``u_lbuf1`` faced a 70 um channel while stage 0 and the
fetch select sat below it, so read data and address selects ran round the
784 um strip. Legalization at placement undid 2.37 ns of repair. The
global router left 18 gcell edges over their real tracks before the
detailed route. The redesign is derived in "Haro-FCM specification,
Loop-buffer corner".

Cause
-----

The worst nets of run route-11 all cross a strip. We count a connection
as crossing when its two ends lie on either side of a macro and within its
width, following DIN and ADDR pins back through buffers and delay cells to
their logic driver and DOUT pins on through their register to its logic
loads (``scripts/strip_detour.tcl``, ``make strip-detour``). On the layout
of run route-11, rebuilt as run base-1 at commit 6422210::

    strip_detour: u_lstate/A_ADDR[4] driver      _24611_                            routed  1016.8 um, pins    84.1 um apart, ratio 12.09
    strip_detour: u_lstate/A_DIN[33] driver      u_seq.level\[5\]\[33\]$_DFF_PN0_   routed  1813.6 um, pins   158.7 um apart, ratio 11.43
    strip_detour: u_lstate/A_ADDR[2] driver      _24606_                            routed   982.0 um, pins    87.2 um apart, ratio 11.26
    strip_detour: u_lstate/A_ADDR[3] driver      _24609_                            routed   926.7 um, pins    85.5 um apart, ratio 10.84
    strip_detour: u_lstate/A_ADDR[1] driver      _24601_                            routed  1009.7 um, pins   104.7 um apart, ratio 9.64
    strip_detour: 64 connections have ends on both sides of a macro

The global placer counts wire straight through a macro. Logic that talks
to both sides of a thin strip lands on it, and legalization then takes it
to the nearest row, often on the far side. In place-3 that was the DOUT
registers of ``u_lbuf1`` (placed over the macro, between its pins and
stage 0) and the stack pointer's logic over ``u_lstate``. The largest
legalization move was 127.5 um. The 18 overflowing edges lay at the east
mouth of the 70 um channel (x 735 to 785 um), where ``dout1_q``,
``queue_data``, ``s0_data`` and the stream head all left or entered it.

Fix
---

The channel is now 200 um, and everything that talks to the loop-buffer
pins stays in it. The flow places each DOUT register at its pin in two
rows along the pin edge (279 registers over the seven macros), anchors
stage 0 and the fetch index in the channel and the stack pointer along
``u_lstate``'s pin edge during global placement, and after each repair
moves any first select after a DOUT register that lies beyond a strip back
beside its register. Repair then runs twice more on legal places. The
halos are placement blockages, and the reset ports' buffers are kept out
of repair, which was the change of route-10.

Run route-14 is ``make final`` at commit b1ed2fb, on the RTL with
``STATUS.ISSUE_GAP``::

    place: setup WNS 1.200 ns at slow after the last repair, at u_frec_out.record[31]$_DFF_PN0_/D
    place: setup WNS 1.204 ns at slow, at u_frec_out.record[27]$_DFF_PN0_/D
    place: match path slack 2.799 ns at slow, u_fail_align.decide_fail[14]$_DFF_PN0_/Q to u_lbuf0.u_macro/A_ADDR[7]
    route: global route setup WNS 1.101 ns at slow, at u_compact.rec_fail[5]$_DFF_PN0_/RESET_B
    [INFO GRT-9038] Overflow: 70 tracks on 56 gcell edges, 0 edges short of tracks.
    strip_detour: 0 connections have ends on both sides of a macro

Its worst ratios of routed to pin-to-pin length::

    strip_detour: u_lstate/A_DOUT[50] register   u_seq.lstate_q\[50\]               routed   708.9 um, pins   103.1 um apart, ratio 6.87
    strip_detour: u_lbuf0/A_DIN[38] driver       u_seq.queue_data\[0\]\[38\]$_DFFE_PP_ routed   113.0 um, pins    22.8 um apart, ratio 4.95
    strip_detour: u_lbuf0/A_DIN[39] driver       u_seq.queue_data\[0\]\[39\]$_DFFE_PP_ routed   116.7 um, pins    25.4 um apart, ratio 4.59
    strip_detour: u_lbuf0/A_DIN[35] driver       u_seq.queue_data\[0\]\[35\]$_DFFE_PP_ routed   136.4 um, pins    30.0 um apart, ratio 4.55
    strip_detour: u_lbuf0/A_DIN[43] driver       u_seq.queue_data\[0\]\[43\]$_DFFE_PP_ routed   133.8 um, pins    32.1 um apart, ratio 4.18

The first is a register whose output also feeds the next flop of its scan
chain across ``u_lstate``. The crossing count leaves scan inputs out,
because only shift mode uses them, but the routed length of the net
includes that branch. The DIN rows are the hold delay cells, which wander
up to about 100 um from the straight path inside the channel.

Run sign-7 was ``make signoff`` on that layout in the working tree at
commit 2d42cc4, as a dry run before the decap change. Every sign-off check
passed but ``record``, which compared with run sign-6's figures (setup
1.394 ns against 0.673 ns), and every own check passed, the strip check
included. Run sign-8 repeated it at commit 15c3772 with the decap in
(``runs/decap.rst``), with the same result and figures; DRC and LVS passed
with the 68,368 decap cells, and the run took 23.5 minutes.

Results
-------

WNS and TNS are at slow after the last legalization of placement, the
overflow is edges short of real tracks with the tracks over the adjusted
capacity in brackets, hold is at fast after the ECO stage, and the strip
column gives the connections across a macro and the worst ratio.

============ ======== ========= ======== ======== =========== ======== ======= ============= =======
run          commit   WNS       TNS      global   overflow    DRC      hold    strips        util.
============ ======== ========= ======== ======== =========== ======== ======= ============= =======
route-11     9cfcea4  -1.432    -974.687 0.506    18 (2784)   0        0.063   64, 12.09     55.2%
route-12     58e2ee9  1.203     0.000    1.036    0 (55)      0        0.072   0, -          55.2%
route-12v    none     1.041     0.000    1.046    0 (55)      0        -       0, -          55.2%
route-13     7af4704  1.204     0.000    1.282    0           0        0.064   35, -         55.2%
route-14     b1ed2fb  1.204     0.000    1.101    0 (70)      0        0.066   0, 6.87       55.2%
sign-7       2d42cc4  1.394     -        -        -           0        0.076   0, 6.87       55.2%
sign-8       15c3772  1.394     -        -        -           0        0.076   0, 6.87       55.2%
============ ======== ========= ======== ======== =========== ======== ======= ============= =======

Route-12 is the new floorplan on the RTL of sign-6. Route-12v is route-12
without the halo blockages. Route-13 is route-12's flow on the RTL with
``ISSUE_GAP``: synthesis mapped the stage-0 select differently, global
placement put the selects of bits 48 to 63 below ``u_lbuf1``, and 35
connections crossed it, which the move of those selects in route-14
removed. Sign-7's setup and hold figures are sign-off's own. The
utilization is that of the floorplan check (scan-netlist cells and macros
over the core).

Route-10 kept the reset ports' buffers out of placement repair and fell
to -1.06 ns at global route. That change is now part of the flow, and
route-14 reaches 1.101 ns. On the same floorplan with an earlier form of
the anchors (no commit), global route gave 1.215 ns without it and
1.034 ns with it.

Legalization after the first repair still costs time. In route-12 it went
from 1.203 to 0.913 ns, and in route-14, after the moves of the selects,
from -0.225 to -0.291 ns, with cells moved up to 115.5 um. The second
legalization moved them up to 8.0 um, and the last one, after the last
repair, moved nothing and changed setup by 0.004 ns.

Not met or not checked
----------------------

- The placer does not see placement blockages. With and without the halo
  blockages it left the same 29 cells over macros and 15 in halos after
  the first global placement, so the blockages stay only because they say
  what the rows already say. Legalization stays close to repair because
  the read stage now sits where its pins are and repair runs again on
  legal places, not because of the blockages.
- 19 scan-chain links of route-14 cross a macro (45 in route-11). The
  chains are stitched by place after the first global placement, and the
  cells move afterwards. Shift mode has over 6 ns of slack.
- The flow does not stop on global-route overflow by itself; the count
  above is read from the router's log.
- The channel's content is measured in one run, route-14, and the anchors
  name registers of ``fcm_seq``, so a change to those names needs the flow
  changed with it.
