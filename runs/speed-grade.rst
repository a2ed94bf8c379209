The 133 MHz grade
=================

Release 1.5 runs release 1.4's RTL with ``clk_vec`` at 7.50 ns on release
1.4's outline, pins, macro places and floorplan ("Haro-FCM specification,
133 MHz grade"). The runs below were made in the work area with four
threads for the flow (eight for detailed routing) and six for sign-off.
Every layout run used the grade's constraints,
``constraints/haro_fcm_133_func.sdc``. The path figures come from
``scripts/path_groups.tcl`` on each run's routed database at the ECO
stage, with that stage's own extraction, and the sign-off figures from
``signoff run signoff/haro_fcm_133.toml``.

Release 1.4 at 7.50 ns
----------------------

Release 1.4's routed database (built at commit 7fd42ed), timed with the
grade's constraints, misses in two places::

    stack levels              -0.191  u_seq.s1_source[1]$_DFF_P_/Q -> u_seq.level[0][39]$_DFF_PN0_/D
    clock-gate enables        -0.163  u_regs.pin_delay[78]$_DFFE_PN1P_/Q -> u_fail_align.u_delay_gate.u_cell/GATE
    SRAM reads                 0.136  u_frbuf1.u_macro/B_DOUT[19] -> u_frec_out.record[51]$_DFF_PN0_/D
    frec_ inputs               0.103  frec_ready -> u_frec_out.rd_addr[8]$_DFFE_PN0P_/D

Every group is exactly 1.20 ns below its figure at 8.70 ns, as the same
layout must be. Sign-off's 1.134 ns at 8.70 ns puts the first miss at
about 0.07 ns in its own extraction.

Run grade-0: release 1.4's netlist placed again
-----------------------------------------------

Release 1.4's synthesized netlist (its sign-off's ``files.synth``, made at
8.70 ns) went through the flow of commit bed7d59 at 7.50 ns, before the
grade's two closure steps. Placement and repair closed both misses, and
the worst slack was 0.079 ns at the clock-gate enable, with four groups
within 0.04 ns of it::

    clock-gate enables         0.079  u_regs.pin_delay[3]$_DFFE_PN0P_/Q -> u_fail_align.u_delay_gate.u_cell/GATE
    frec_ inputs               0.082  frec_ready -> u_frec_out.unread[5]$_DFFE_PN0P_/D
    SRAM reads                 0.116  u_frbuf1.u_macro/B_DOUT[5] -> u_frec_out.record[37]$_DFF_PN0_/D
    loop-buffer address        0.116  u_seq.s1_source[1]$_DFF_P_/Q -> u_lbuf0.u_macro/A_ADDR[3]

Synthesis had estimated this netlist 0.34 ns short of 8.70 ns already
(``tools/logs.rst``), because it was made for the longer period, and
layout repair carried all of it. Sign-off of run grade-0 (out folder ``build/signoff/grade-0`` of its own
build) passed every check but ``record``, since ``runs/signoff.csv``
holds the grade's figures, not these::

    SIGNOFF FAIL haro_fcm_133 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Its own extraction read 0.157 ns of setup slack, at the bitmap's and the
record buffer's reads, and 0.054 ns of hold at fast. Its mean clock
arrival of 1.750 ns at slow is later than release 1.4's 1.668 ns, which
the grade may not exceed.

Run grade-1: synthesis at 7.50 ns
---------------------------------

Synthesis of release 1.4's RTL with the grade's constraints estimated the
period met with 0.06 ns to spare, with 31,004 cells against 30,939. The
flow, unchanged, routed it with 0.110 ns of setup slack, and sign-off
(``--out build/signoff/grade-1``) passed every check but ``record``, for
which ``runs/signoff.csv`` had no row yet::

    SIGNOFF FAIL haro_fcm_133 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    setup_slack_ns=0.099375 hold_slack_ns=0.084488 power_mw=30.939 bench_cycles=4513

All of the 100 worst endpoints were SRAM read registers. The worst path
has no cell between the macro and the register::

    1.387    1.387   clock network delay (propagated)
    6.928    8.314 ^ u_frbuf1.u_macro/B_DOUT[1] (RM_IHPSG13_2P_512x32_c2_bm_bist)
    1.448    8.948   clock network delay (propagated)
    0.053    8.741   clock reconvergence pessimism
   -0.317    8.424   library setup time
             0.110   slack (MET)

The macro's clock to ``DOUT`` is 6.93 ns with the late derate, so with
both ends clocked together the read would leave 7.50 - 0.26 - 6.93 - 0.32
= -0.01 ns. It passed only because the tree happened to clock the
register 0.06 ns after the macro, with 0.05 ns of common-path pessimism
taken back. The record buffer's write side kept 0.69 ns and the bitmap's
2.0 ns, while the loop buffer's address, which the match path drives,
kept 0.29 ns against 0.27 ns on its reads.

Run grade-2: late read clocks and the ECO margin
------------------------------------------------

The first fix gives each leaf that clocks a read register of ``u_frbuf0``,
``u_frbuf1``, ``u_bmap0`` or ``u_bmap1`` one ``sg13g2_buf_2`` in front of
those registers (``flow/cts.tcl``). A trial on run grade-1's tree
measured 0.09 to 0.13 ns of added delay per buffer at slow. The run put in
27 buffers for 88 registers::

    cts: 88 SRAM read registers clocked late through 27 buffers
    route: global route setup WNS 0.187 ns at slow, at u_frec_out.record[55]$_DFF_PN0_/D
    route: setup WNS 0.111 ns at slow, at u_seq.fetch_index[3]$_DFFE_PN1P_/D

The reads gained 0.08 ns (0.110 to 0.189 ns), but the sequencer lost
0.08 ns between global and detailed routing. Setup repair had left an
``sg13g2_buf_1`` on ``fetch_index[3]``'s input that drove a long wire::

    1    0.196    1.235    1.028    8.010 ^ rebuffer3293/X (sg13g2_buf_1)
                  1.240    0.065    8.075 ^ u_seq.fetch_index[3]$_DFFE_PN1P_/D (sg13g2_sdfrbpq_1)
                          -0.597    8.186   library setup time

The second fix lets the grade's ECO stage count setup under 0.15 ns as
open and repair up to that margin on the extracted parasitics
(``flow/eco.tcl``). The round upsized that path and others::

    eco: before, setup WNS 0.111 ns at slow, at u_seq.fetch_index[3]$_DFFE_PN1P_/D
    eco: after, setup WNS 0.179 ns at slow, at u_seq.level[1][22]$_DFF_PN0_/D
    eco: after, hold WNS 0.088 ns at fast, at gen_pin[6].u_pin.slot_valid[0]$_DFFE_PN0P_/SCD

The worst groups then stood at 0.18 to 0.19 ns, with the SRAM reads above
the margin, as planned::

    stack levels               0.179  u_seq.fetch_index[1]$_DFFE_PN1P_/Q -> u_seq.level[1][22]$_DFF_PN0_/D
    SRAM reads                 0.189  u_frbuf1.u_macro/B_DOUT[1] -> u_frec_out.record[33]$_DFF_PN0_/D
    loop-buffer address        0.399  u_seq.fetch_index[1]$_DFFE_PN1P_/Q -> u_lbuf1.u_macro/A_ADDR[3]
    clock-gate enables         0.373  u_regs.pin_delay[49]$_DFFE_PN0P_/Q -> u_fail_align.u_delay_gate.u_cell/GATE

Run grade-3: the release layout
-------------------------------

``make RELEASE=1.5 release-layout`` at commit 2d8ac37 built the grade
from the committed scripts under ``build/grade``, and its final DEF equals
run grade-2's byte for byte. Every own check of release 1.5 passed on it
(``make RELEASE=1.5 project-checks``), each after its fault case had
failed::

    check_floorplan: PASS
    scan_shift: PASS
    counter_top: PASS in 370 s
    clock_latency: slow: insertion 1.775 ns (limit 2.700), mean 1.600 ns, skew 0.280 ns (limit 0.600) over 6083 registers
    clock_latency: fast: insertion 0.792 ns (limit 2.700), mean 0.698 ns, skew 0.163 ns (limit 0.600) over 6083 registers
    record_rules: signoff at 2d8ac37-dirty: clock_trunks 0, padding 0, reserved_tracks 0
    port_timing: PASS, 1176 figures compared
    spare_cells: 288 spares and 96 tie cells, at least 280 spares wanted
    clock_gates_kept: 127 gates with 4559 registers in build/grade/views/haro_fcm.v
    clock_gates_kept: PASS, every gate kept with the same registers behind it

The equivalence tool proved the routed netlist equal to release 1.4's RTL
(``make RELEASE=1.5 release-eq``). The port-timing comparison first
failed on the grade's views, on one figure on the safe side::

    slow cfg_req hold: netlist -0.0177, Liberty view -0.0603, difference -0.0426 ns, allowed 0.0200

The shortest path from ``cfg_req`` now ends at a holding register of the
register port through the ``sg13g2_a22oi_1`` of its load mux. The layout
tool's timer, which writes the view, gives that cell 0.097 ns where
OpenSTA gives 0.129 ns, the difference that the comparison already lists
for ``vec_valid``, so ``cfg_req``'s slow hold is listed up to 50 ps.

Sign-off of the release layout (``signoff run signoff/haro_fcm_133.toml
--record``, out folder ``build/signoff/grade-3``) passed, and wrote
release 1.5's row of ``runs/signoff.csv``::

    SIGNOFF PASS haro_fcm_133: 30 passed; not applicable: rebuilt, levels, faults, record
    setup_slack_ns=0.17166 hold_slack_ns=0.090247 power_mw=31.012 bench_cycles=4513

Its worst setup paths are the record buffer's reads, at 0.172 ns, with
the stack levels and the rest of the logic above them. Hold is 0.090 ns
at fast in both modes and 6.728 ns of setup slack remains in scan shift.
The frozen check found release 1.4's ports, pins, pin order, outline and
TopVia1 to TopMetal2 unchanged, and the power goal of 33.0 mW held at
31.0 mW. Its ``rtl`` check proved every compare point, with no note of
random cycles, as run grade-1's had. The bench printed 1.000 vectors, compares, records and bitmap updates a
cycle over the workload's 4,513 cycles, against 4,605 cycles at 8.70 ns.
The testbench runs its register accesses on the 20 ns ``clk_cfg``, whose
edges fall among other ``clk_vec`` cycles at the new period. Where the
92 cycles come from was not traced. Sign-off measured 19.5 s for the 12
runs (13.3 s in release 1.4's run sign-23), with other runs of the work
area beside it.

Before and after
----------------

The table of release 1.4 at 8.70 ns, run grade-0 and the grade is in
``runs/release-1.5.rst``, on the clean build of the release.

Not run or not met
------------------

- Run grade-0's first sign-off was stopped and its results thrown away: a
  make of its views in the same build folder ran its stages again with
  the new flow scripts while the sign-off read the layout. Run grade-0 was
  then built again at commit bed7d59 in a folder of its own.
- No layout was tried with the loop buffer's read registers clocked late,
  since its address path has no more slack than its reads.
- The SRAM reads keep about 0.08 ns by construction (design review S2);
  the rest comes from the built tree's skew, which sign-off measures.
