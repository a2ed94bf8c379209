Clock gating of release 1.3
===========================

Release 1.2 takes 41.5 mW on the sign-off workload, 23.3 mW of it in
registers and 9.9 mW in the clock tree, while most of its registers hold
their value from one cycle to the next. Release 1.3 gates the clocks of
those registers, with release 1.2's function, outline and pins, built again
from synthesis. The plan, its rules and the 76 new gates are in "Haro-FCM
specification, Clock gating of release 1.3", and the measured enable rates
in "Haro-FCM clock-gating table". The runs below were made in the work
area with four threads (eight for sign-off and the detailed route).

Where the power went
--------------------

Release 1.2's sign-off power report (run sign-14, the layout of run
sign-16) gives each register's power, and its activity file each
register's output toggles. Traced through the routed netlist, 1,784 of the
6,154 registers sat behind one of the 51 gates. The largest free banks were
the alignment line's fail slots (416 registers, 1.97 mW), the sequencer's
stack levels (378, 1.84 mW), the vector queue (352, 1.65 mW), the pin
slices' slot valid bits (384, 1.46 mW), the compactor's open records (232,
1.16 mW), the bitmap's fail counters (384, 1.77 mW) and the pin delays and
their shadows (192, 0.95 mW). Each of these changes its output in well
under 1% of the cycles.

The gates
---------

The RTL change is ten patches in ``pwr/``, one for each changed file, on
release 1.2's RTL. They were written in two parts, the sequencer and vector
input by one hand and the other units by another, each against ``make
pwr-eq12``, which proves the gated netlist equal to release 1.2's RTL with
each gate read as its registers' enable. A negative case showed the proof
failing: with the slot valid gate's enable cut back to ``out_valid`` it
found 384 differing points.

Two first tries were taken back before the plan was written down. Gating
the vector queue's tail entry and the write queue entry by entry proved
equal, but sign-off's mutant check could no longer map an array written on
two clocks, and its count fell to 25 of 30, under the 85% bar. A gate on
``group_decide`` cost 0.4 ns in the synthesis estimate of the
``entry_decide`` path. Both banks stay free.

A register that sits behind a closed gate does not see a reset that is low
from time zero in simulation, since its asynchronous reset has no falling
edge there. Every new gate on a reset register therefore also opens while
its domain's reset is low. The sequencer's gates lacked that term in the
first full layout (run pwr-4) and got it before run sign-17.

Runs
----

========= ================================================ ======= ======= ======= =====================
run       what                                             power   setup   hold    verdict
                                                           (mW)    (ns)    (ns)
========= ================================================ ======= ======= ======= =====================
pwr-1     release 1.2's RTL with the ports only, through   40.7    1.322   0.063   power, slack and
          the whole flow on release 1.2's floorplan                                goals only
pwr-2     as pwr-1, with the spare cells                   41.6    1.386   0.073   22 checks, all pass
                                                                                   but goals (no bench)
pwr-3     the gates of every unit but the sequencer and    31.4    1.330   0.047   power, slack and
          the vector input                                                         clocks only
pwr-4     all 76 gates                                     27.3    1.276   0.085   30 pass, record has
                                                                                   no row yet
sign-17   all 76 gates, sequencer gates opening in reset,  27.8    1.134   0.080   SIGNOFF PASS, 30
          ``--record``                                                             checks
pwr-5     as sign-17, with a skew bound of 0.50 ns in the  27.9    1.355   0.040   power and slack only
          clock tree (not kept)
========= ================================================ ======= ======= ======= =====================

Power and setup come from sign-off (slow corner, ``func``), hold is the
worst of both corners and modes. Runs pwr-1 and pwr-2 differ only by the
spare cells, whose inputs are tied and which draw nothing, yet their clock
power differs by 0.78 mW: the clock tree came out different around the
spares. Between two layouts, the figures move by that much.

The gated layouts give back no setup. At run sign-17 the worst path at slow
ends at ``u_seq.level[0][39]`` and meets the clock by 1.134 ns, against
0.521 ns for release 1.2's ECO and 1.322 ns for release 1.2's function
built again without gates (run pwr-1). The stack levels now sit behind
their gate, whose clock runs 0.81 ns ahead of them, so the levels' clock
comes later and their paths lose some of that margin.

Clock tree and gates
--------------------

The tree builder balances every register of ``clk_vec``, gated or not, as
one tree, and places each gate's branch below the gate. The gates sit
within 25 um of the middle of their registers, apart from
``u_regs.u_write_gate``, whose 100 registers spread over 500 um (136 um).
``make gate-timing`` on run sign-17's layout::

    gate_timing: 127 gates, worst enable setup slack 0.992 ns at u_seq.u_stack_gate.u_cell,
      largest lead 0.809 ns at u_seq.u_stack_gate.u_cell

The own clock check measures every one of the 6,083 ``clk_vec``
registers, the gated ones included::

    clock_latency: slow: insertion 1.770 ns (limit 2.700), mean 1.675 ns, skew 0.205 ns (limit 0.600) over 6083 registers
    clock_latency: fast: insertion 0.764 ns (limit 2.700), mean 0.709 ns, skew 0.122 ns (limit 0.600) over 6083 registers

The tree keeps the release's bound on skew (``-max_skew 0.30``), not its
least, and the insertion delay stays 0.93 ns below its limit. Run pwr-5
tried a bound of 0.50 ns on release 1.3's flow, to let the builder spend
fewer buffers on balancing the gated branches against the free ones. Its
tree came out with 433 ps of skew and 1.04 to 1.47 ns of latency, but
power did not fall (27.85 mW, clock power 6.85 mW, against 27.81 and 6.75
at sign-17), and fast hold slack fell to 0.040 ns. The bound stays at
0.30 ns.

Spare cells
-----------

Placement puts 288 spare cells in 24 clusters of 12 (two NAND2, a NOR2, an
A21OI, an A22OI, an O21AI, a mux, an XOR2, two inverters, a buffer and a
scan flop) with four tie cells each, spread over the logic areas clear of
the SRAMs, their channels, the port registers and the pin slices. Their
inputs are tied low, their outputs left open, and they are kept out of
repair. ``make spare-cells`` counts them on the final layout, and first
fails on a copy in which one spare drives a load and one cluster is gone.
The floorplan check accepts an unclocked scan flop named ``spare_`` off the
chains, and first fails on a copy in which a stitched register is renamed
so.

Checks
------

Besides sign-off, every own check of ``make signoff`` ran on run sign-17's
layout (``make RELEASE=1.3 project-checks``), and all passed once the
port-timing listing below was made:

- scan shift through all eight chains (3,000 bits each), after failing on
  a copy with the test enable of ``gen_pin[0].u_pin.u_line_gate`` tied low
  (1,487 bits wrong in release 1.2's netlist);
- the four-state reset check on the RTL, the synthesized and the routed
  netlist, ``counter_top`` (312 s), the clock check, the rule counts
  (0, 0, 0), the floorplan, port placement and strip checks, the spare
  count, the LEF abstract check, and both equivalence proofs of the routed
  netlist (against release 1.3's RTL, and against release 1.2's RTL with the
  gates as enables).

The port-timing check failed at first on seven figures at slow, all on the
safe side: ``vec_valid`` hold, whose listed difference grew from 42 to
53 ps, and six ``vec_data`` and ``vec_addr`` hold figures 0.5 to 1.6 ps
over the 20 ps floor. Their hold paths now end at ``input_entry`` behind
its clock gate and run through the load mux's ``sg13g2_a22oi_1``, whose
output slew the layout tool's timer puts 16 ps below OpenSTA's (0.075
against 0.091 ns on ``vec_data[63]``), the cause already listed for
``vec_valid``. Both clock arrivals agree to 1 ps. The listing now matches
by pattern, allows 60 ps on ``vec_valid`` and 25 ps on the ``vec_data``
and ``vec_addr`` hold figures at slow, and its fault case still fails.

What stays open
---------------

- Four mutants survive in sign-off's count, two of them new with the
  gates, and the locked testbench has no test for them ("Haro-FCM design
  review, Review of the clock-gating plan").
- Branch coverage fell from 99.1% to 94.4%, above the 90% bar: the ``if``
  that each gated register keeps has an ``else`` arm that the gated clock
  no longer reaches.
- A gate held open by a fault costs only power and is seen by no test and
  no scan pattern (finding G3).
- ``dout0_q``, ``dout1_q``, ``lstate_q`` and ``match_exit_addr`` stay free,
  since the equivalence proof could not decide gates on them.
