Sign-off after the second review
================================

The second review changed three units (see "Haro-FCM design review,
Second review"): the match decision is now taken per vector from the tag
line, the compactor keeps four open records, and ``BITMAP`` reads and
``CLEAR`` no longer wait on the bitmap's ports. Synthesis of commit
8429a5f gave 29,247 cells with 6,151 registers, against 31,005 and 6,500
before, because the watch and epoch bits left the 16 alignment lines. The
floorplan stayed as fixed at RTL freeze, at 55.2% utilization.

First sign-off
--------------

Run place-3 placed the new netlist at commit 8a0a917 (the same RTL and
flow as 8429a5f). Setup repair ended at +0.94 ns, but the report after
legalization read -1.43 ns at ``u_seq.stored[6]``. Legalization had moved
part of the loop-count select logic from over ``u_lstate``'s halo to both
sides of the macro, and the estimate takes those nets round the strip::

    1    0.093    1.223    0.944    2.398 ^ _24038_/Y (sg13g2_a22oi_1)
    2    0.110    0.588    0.832    3.513 v _24046_/X (sg13g2_or4_1)
    1    0.108    1.459    1.449    4.961 ^ _24053_/Y (sg13g2_nor4_2)

The clock tree stage repairs after its own legalization, and the miss was
gone there (+0.80 ns), so we let the run go on. Route-9 reached +0.51 ns
at global route and +0.67 ns after extraction. The global router left 18
edges with more wires than tracks at the west end of the loop-buffer
channel, and the detailed route was clean.

Run sign-5 was ``make signoff`` from a clean clone of commit 8429a5f. It
failed one item::

    FAIL  electrical   18 of 19 items passed, 206 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_vec_n
    SIGNOFF FAIL haro_fcm (not signed off): 28 passed; failed: electrical

Setup repair at placement had removed the input buffer of ``rst_vec_n``,
which only a maximum delay times, and left the port on the two reset
synchronizers. Every other check passed, DRC and LVS included, and so did
the project's own checks.

Fix
---

Our first fix kept the reset ports' buffers out of repair at placement
(route-10). That changed the course of the placement repair, and the new
placement put the sequencer's stage-0 select logic under ``u_lbuf1`` again,
the fault that "Nets across the SRAM strips" describes. The flow stopped
before the detailed route::

    5    0.586    0.483    0.282    5.776 ^ rebuffer8584/Y (sg13g2_inv_4)
    1    0.406    2.553    1.671   10.416 ^ rebuffer2770/X (sg13g2_buf_1)
    route: global route setup WNS -1.062 ns at slow, at u_seq.s0_data[18]$_DFFE_PP_/D
    route: setup misses by more than 5% of clk_vec at global route, no detailed route

We took that change back. The ECO stage now counts switching input ports
whose net reaches anything but a buffer or a delay cell, and puts a
``sg13g2_buf_4`` on each, kept out of later repair. On route-9's database
it found exactly ``rst_vec_n``, which is the bad input that the count is
seen to reject, and route-11 (commit 9cfcea4) is that ECO::

    eco: before, 1 input ports without a buffer: rst_vec_n
    eco: after, hold WNS 0.063 ns at fast, at u_bmap1.u_macro/B_DIN[4]
    eco: after, 0 input ports without a buffer:

Second sign-off
---------------

Run sign-6 was ``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` from a
clean clone of commit 9cfcea4, with the locked limits beside it. The
layout took about three minutes, the sign-off 52 minutes (50 of them in
the kit's DRC deck with its extra rules), and the whole run 55 minutes::

    PASS  electrical   19 of 19 items passed, 182 s
    PASS  gatesim      24 of 24 items passed, 481 s
    PASS  mutants      2 of 2 items passed, 819 s
            note: survivor 105 (control): rtl/fcm_bitmap.sv:327: u_bitmap.low_full[8] stuck at 1 in 'low_full[p] && count_high[p] == 12'hFFF', in the logic of u_bitmap.count_up
    PASS  lvs          13 of 13 items passed, 967 s
    PASS  drc          3 of 3 items passed, 3028 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS haro_fcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check of ``make signoff`` passed: scan shift through all eight
chains of the routed netlist, the four-state reset check on the RTL and
both netlists (297 samples each, after the faulty copy failed all 297),
clock insertion and skew (after the tight limits failed), the rule counts
and the floorplan and scan check. The figures are in
``runs/signoff.csv`` and the rule counts in ``runs/rules.csv``.

The surviving mutant holds the low half of pin 8's fail counter as full,
so the counter stops once its high half reads 0xFFF. Only a run with over
16,773,120 fails on that pin tells it apart, which is out of reach of the
bench's time limit.

Figures
-------

=================================== ================= ================= ================
figure                              sign-3            sign-5            sign-6
                                    (0032220)         (8429a5f)         (9cfcea4)
=================================== ================= ================= ================
verdict                             PASS              FAIL, electrical  PASS
setup slack, ``func``, slow         0.644 ns          0.673 ns          0.673 ns
setup slack, ``shift``, slow        6.095 ns          6.103 ns          6.103 ns
hold slack, fast                    0.085 ns          0.038 ns          0.069 ns
``clk_vec`` skew, port skew         0.201, 0.118 ns   0.235, 0.157 ns   0.235, 0.157 ns
clock slew, typical                 69.9 ps           58.1 ps           58.1 ps
static IR drop                      0.111%            0.127%            0.127%
synthesized cells, logic cells      31,005, 29,807    29,240, 28,248    29,240, 28,248
utilization, every placed cell      59.3%             58.2%             58.2%
power, workload                     41.6 mW           41.0 mW           41.0 mW
lines and branches covered          99.3%, 99.3%      99.4%, 99.1%      99.4%, 99.1%
mutants caught, all and control     30/30, 17/20      30/30, 19/20      30/30, 19/20
DRC, LVS                            clean             clean             clean
rule counts                         0, 0, 0           0, 0, 0           0, 0, 0
=================================== ================= ================= ================

Our clock script on sign-6's layout read 1.709 ns of ``clk_vec``
insertion at slow (limit 2.7) with 0.233 ns of skew over 6,080 registers,
and 0.712 ns with 0.082 ns at fast.

Not done
--------

The placement is sensitive to small changes ahead of the placement repair,
because the sequencer lies between two strips (``u_lbuf1`` above, with its
pins on the far side, and ``u_lstate`` below). Route-10 shows how far a
different repair path can land. A placement region for the sequencer's
read stage, or ``u_lbuf1`` turned to face the sequencer, would remove the
cause. Neither was tried, because the layout that we hand on meets every
limit.
