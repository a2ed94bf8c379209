Release 1.6
===========

Release 1.6 is commit e44e581. It mends two faults of the RTL that
releases 1.4 and 1.5 share, and is laid out once, by a new run from
synthesis with the 133 MHz grade's flow, constraints and floorplan on
release 1.5's outline, pins and pin order. It replaces both releases: the
layout meets 7.50 ns, so it meets release 1.4's 8.70 ns as well, and only
the pin round trip that ``ALIGN_DEPTH`` absorbs scales with the period
that the chip runs it at. No feature was added. The RTL changes are the
patches ``fix/fcm_seq.patch``, ``fix/fcm_cfg_port.patch`` and
``fix/haro_fcm.patch`` on release 1.4's patched RTL, and the testbench is
release 1.4's with ``fix/haro_fcm_tb.patch``.

ISSUE_GAP missed with the stream empty
--------------------------------------

Release 1.4 left ``ISSUE_GAP`` at 0 for a wait that the stream did not
cause. With eight loops open, three vectors in a row that each close two
loops and then a vector where the inner of two loops closes and the outer
runs again, the fetch after that last vector waits a cycle for the outer
loop to come back from the stack memory, and a cycle without a vector
follows it at ``pch_``. The next vector is the outer loop's first and sits
in the loop buffer, so that is a gap of the stack memory alone. The pulse
was ``advance && stack_wait && (!chosen.stream || head_valid)``. While the
outer loop is still in the memory only the inner level is held, so
``shared_end`` is 0 and the chosen candidate is the next streamed vector.
With the input FIFO empty ``head_valid`` is 0, and we read the wait as a
stream stall. The same pattern with vectors already queued behind it set
the bit, so the pattern's timing against the stream decided whether the
host saw the gap.

We could not just record the wait once the outer loop's fetch follows,
because at a pattern's end, where more than two loops end on the last
vector, the cycles before the outer loop runs again must set no gap. The
mend leaves the fetch decision alone and adds a third term to the pulse,
``landing_again``. It looks at the loop that lands next and is true when
that loop ends where the exiting loop ends (the fetch index when no level
is held) and has passes left. One new register, ``closed_at_end``, is set
by a close without a fetch and cleared by the next fetch, and masks the
term in the pattern-end cycles. A first version took the landing loop only
from ``lstate_q``, the stack memory's read register. After
``STACK_OVERFLOW`` a wait can last two cycles, and when the vector before
it is an X and the stream is empty, the loop's read starts only a cycle
before the first of them, so that version pulsed only in the second cycle
and the bit read 1 a cycle late. The final version takes the loop from the
memory's read data in that cycle. The term feeds only the register of
``issue_gap_set``.

Checks of the sequencer change, on scratch copies outside the project
(side-by-side simulation of release 1.4's and the patched ``fcm_seq``,
every output compared each cycle, and each wait checked against the rule
of "Haro-FCM interface, Registers"):

========================================================== ============ ============= =============
check                                                      release 1.4  first version final
========================================================== ============ ============= =============
18,000 random legal patterns, outputs against 1.4          \-           0 differ      0 differ
the same, waits that disagree with the rule (of 154,704)   1,120        0             0
overflow cases with an X and the stream empty (397 waits)  15           2             0
deeper overflow cases, 66 to 72 loops (24,535 waits)       281          7             0
========================================================== ============ ============= =============

The checker was seen to fail on release 1.4's RTL, on the final patch
without ``closed_at_end`` (the pattern-end trap) and on a copy that leaks
the term into ``addr_step_set``. No sign-off mutant lands in the new term
or in ``closed_at_end``.

The register port's vector-reset crossing
-----------------------------------------

Releases 1.4 and 1.5 could hang the register port, or acknowledge a read
with cleared data, when ``rst_vec_n`` fell within a fraction of a
nanosecond of the ``clk_cfg`` edge at which the agent took or ended an
acknowledge. The agent kept a ``clk_cfg`` copy of the vector reset
(``u_rst_vec_copy``), which asserted asynchronously and cleared the
acknowledge synchronizer's output flop. That flop fed ``agent_state``,
``cross_req`` and ``cfg_ack``, which only ``rst_cfg_n`` resets, and the
enable of ``cfg_rdata``, which loaded ``cross_rdata``, itself cleared by
the vector reset. With the clear inside the setup and hold window of the
edge, each register could take its own value. A zero-delay simulation
always gives one consistent outcome, so neither the bench nor sign-off's
runs saw it.

The mend removes the copy of the reset. The agent takes ``cross_ack``
through a synchronizer without reset, and ``cross_rdata`` has no reset and
is written a ``clk_vec`` cycle before the acknowledge rises, so an
acknowledge already on its way is taken with its own data. After its reset
the vector side serves nothing until it has exchanged a four-phase restart
handshake with the agent, which answers only once every acknowledge from
before the reset is taken or gone. An acknowledge can now rise up to the
third ``clk_cfg`` edge after ``rst_vec_n`` falls, where release 1.4 gave
none, so release 1.6's testbench accepts that in its ``vec_reset`` test,
as the changed "Haro-FCM interface, Resets" allows, and checks the data.

``make reset-crossings`` shows the pattern itself. On release 1.5's
synthesized and routed netlists it fails::

    synchronizer first flops allowed: u_cfg_port.u_req_sync.meta (rst_cfg_n)
    u_cfg_port.agent_state[1:0]: domain clk_cfg, reset rst_cfg_n; takes u_cfg_port.u_ack_sync.q of tree rst_vec_n through data
    u_cfg_port.cfg_ack: domain clk_cfg, reset rst_cfg_n; takes u_cfg_port.u_ack_sync.q of tree rst_vec_n through data
    u_cfg_port.cfg_rdata[31:0]: domain clk_cfg, no reset; takes u_cfg_port.u_ack_sync.q, u_cfg_port.cross_rdata[31:0] of tree rst_vec_n through data and the enable of u_cfg_port.u_rdata_gate.u_cell
    u_cfg_port.cross_req: domain clk_cfg, reset rst_cfg_n; takes u_cfg_port.u_ack_sync.q of tree rst_vec_n through data
    u_cfg_port.hold_addr[11:0]: domain clk_cfg, no reset; takes u_cfg_port.u_ack_sync.q of tree rst_vec_n through data and the enable of u_cfg_port.u_hold_gate.u_cell
    u_cfg_port.hold_wdata[15:0]: (the same)
    u_cfg_port.hold_we: (the same)
    reset_crossings: FAIL (7 registers of 65 bits take data from another reset tree; 6154 flops and 7 memories checked)

and on release 1.6's it passes::

    synchronizer first flops allowed: u_cfg_port.u_ack_sync.meta (rst_vec_n), u_cfg_port.u_restart_sync.meta (rst_vec_n), u_cfg_port.u_req_sync.meta (rst_cfg_n), u_cfg_port.u_restart_ack_sync.meta (rst_cfg_n)
    reset_crossings: PASS (no register takes data from another reset tree; 6159 flops and 7 memories checked)

The register port was reviewed ("Haro-FCM design review, Review of
release 1.6's register port"). The review found no case that breaks the
new crossing, and four faults of the agent reset that release 1.5 had as
well (A1 to A4). They stay in the RTL, and the interface now states the
rule for ``rst_cfg_n`` and ``cfg_req`` that avoids them.

New tests
---------

The testbench of release 1.6 is release 1.4's with these changes, each
written from "Haro-FCM interface" by others than the RTL's authors:

- ``issue_gap_empty``: the eight-loop pattern with the stream empty behind
  its last vector, cycle by cycle at ``pch_``, ``STATUS`` 0x41 after it, and
  ``ISSUE_GAP`` read from the second cycle after the wait, at a read
  latency that the test measures on ``IDLE``; and the same with vectors in
  the FIFO.
- ``issue_gap_overflow``: 67 loops, then two double loop ends and an X
  vector with the stream empty, so that the fetch after the X waits two
  cycles, with ``STATUS`` 0x61 after it and the bit read from the second
  cycle after the first wait cycle.
- ``end_gap_clear``: more than two loops ending on a pattern's last vector
  with the stream empty, with ``ISSUE_GAP`` left clear.
- ``vec_reset_phases``: a read and a write with ``rst_vec_n`` falling in
  every interval between edges of the two clocks across the handshake and
  at each ``clk_cfg`` edge, with six-cycle pulses and with pulses of 1 ns,
  4.15 ns and one ``clk_vec`` cycle, checking one acknowledge, the data
  for the side of the reset the access completed on, no hang and a request
  in the first cycle after the release.
- ``vec_reset`` accepts an acknowledge up to the third ``clk_cfg`` edge
  after the fall with the data from before the reset, and ``vec_reset``
  and ``cfg_reset`` check that ``vec_ready`` and the agent come back at the
  third rising edge of their clock after each release.

``make fix-tests-before`` runs the new tests on release 1.5's RTL::

    fix_tests_before: issue_gap_empty: BENCH FAIL 5 errors in test issue_gap_empty
    fix_tests_before: issue_gap_overflow: BENCH FAIL 1 errors in test issue_gap_overflow
    fix_tests_before: end_gap_clear,vec_reset_phases: BENCH PASS
    fix_tests_before: issue_gap_empty and issue_gap_overflow fail on this RTL as the fault gives

``vec_reset_phases`` passes there, because a zero-delay simulation gives
one consistent outcome of the race. Each new check was also seen to fail
on a scratch copy of the RTL with the fault it looks for: a copy that sets
the bit a cycle late (``issue_gap_empty``), the first sequencer mend
(``issue_gap_overflow``), a mend that records every wait before an outer
loop's fetch (``end_gap_clear``), a vector side that skips the restart
wait (the short pulses of ``vec_reset_phases``), and the reset
synchronizers with their first flop unreset (the release-edge checks,
sign-off's mutant 17). One arm of the agent's restart answer, the hold
while an old acknowledge is taken in the cycle the restart is seen, is
unreachable and excluded from coverage with its reason, since the two
synchronizers are equal and ``cross_ack`` and ``cross_restart`` are never
1 together. No probe over 585 short-pulse accesses reached it.

Release runs
------------

Work-area runs came first:

- fix-0: the register port's mend alone, laid out and signed off as a
  trial of the configuration. Every layout and timing check passed (setup
  0.241 ns, hold 0.097 ns); the bench failed where release 1.4's
  ``vec_reset`` test counts an acknowledge after the fall of ``rst_vec_n``
  as an error, which the mend gives by design, and so coverage, mutants and
  the gate-level runs failed with it. This is what changed the interface's
  Resets text and the test.
- fix-1: both mends with the first testbench of release 1.6, SIGNOFF PASS
  with 30 checks (setup 0.205 ns, hold 0.065 ns, 30.3 mW), but three own
  checks failed: the strip check found six gates that the clock-tree
  stage's repair had made after ``u_lbuf1``'s read registers, placed under
  the macro, and the reset crossing and strip scripts themselves stopped or
  misread the new netlist (a synchronizer's follower counted twice, a
  four-input gate's D pin taken for a register's). The scripts were
  mended, and the clock-tree stage now moves such loads back as placement
  does::

      cts: 7 read-data loads moved back beside their registers
      strip_detour: 0 connections have ends on both sides of a macro
      strip_detour: PASS

- cmp-15: release 1.5's layout as built at the start of this work (commit
  0ccdb68), signed off without its frozen table, whose start is release
  1.4's ECO layout and no longer built here. It gives release 1.5's column
  below, with the same figures as its release run sign-25. Rebuilt with
  this release's scripts (the grade's constraints with new comments, the
  clock-tree stage's new step), its final DEF stayed byte for byte the
  same (sha256 da523c28...).
- fix-2: the release layout. SIGNOFF PASS with 30 checks and every own
  check passing; it wrote release 1.6's row of ``runs/signoff.csv``.

The release runs were made in a clean clone of commit e44e581, with the
locked limits beside it, and four threads for the flow (eight for
sign-off):

- run sign-26: ``make signoff`` (46 minutes, exit 0). It built release
  1.5's layout as the start of the frozen table and the clock gate
  comparison, built release 1.6 from synthesis, signed it off with
  ``signoff/haro_fcm_fix.toml`` and ran every own check on it;
- run release-7: ``signoff run signoff/haro_fcm_fix.toml --release`` (on
  six jobs, started beside ``make signoff`` once release 1.6's layout was
  built, exit 0);
- run handoff-9: ``make handoff`` (on the views that make signoff had
  built, exit 0), after which ``git status`` listed no changed file;
- CI (``.ci/run``) in a second clean clone of the same commit, with an
  empty ``HOME``, beside ``make signoff``: 11 steps passed, none failed, in
  710 s (11.8 minutes). A clean clone of the record commit 96ce4cb, with
  nothing beside it, passed the same 11 steps in 688 s.

Every step of ``make signoff`` passed (``build/project_checks/steps.txt``)::

    PASS 1.5 release-layout
    PASS 1.6 release-layout ... PASS 1.6 fix-tests-before   (17 steps)

The sign-off run and the release run ended::

    SIGNOFF PASS haro_fcm_fix: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS haro_fcm_fix: 31 passed; not applicable: rebuilt, levels, faults

with nothing pending, and the hand-off manifest read::

    handoff_manifest: 18 files from commit e44e5812d147 (clean) in build/fix/handoff/MANIFEST.txt

Among the own checks::

    clock_latency: slow: insertion 1.691 ns (limit 2.700), mean 1.531 ns, skew 0.265 ns (limit 0.600) over 6087 registers
    clock_latency: fast: insertion 0.703 ns (limit 2.700), mean 0.640 ns, skew 0.123 ns (limit 0.600) over 6087 registers
    spare_cells: 288 spares and 96 tie cells, at least 280 spares wanted
    clock_gates_kept: PASS, every gate kept with the same registers behind it
    reset_crossings: PASS (no register takes data from another reset tree; 6159 flops and 7 memories checked)
    port_timing: PASS, 1176 figures compared

Sign-off's bench passed its 12 runs in 20.9 s beside the other runs, with
the workload at 4,513 cycles and 1.000 vectors, compares, records and
bitmap updates a cycle; coverage was 100% of the counted 846 lines and 343
branches, and the mutants 28 of 30 (survivors 19 and 33) and 19 of 20 in
control (survivor 109, which ``make counter-top`` catches). The final DEF
and the LEF, netlist, both Liberty views and both SDC views of the clean
build are byte for byte those of run fix-2, whose row of
``runs/signoff.csv`` the record check compared; release 1.5's final DEF is
byte for byte the one rebuilt in the work area.

Release 1.5 and release 1.6
---------------------------

The table is ``scripts/release_compare.py``'s, on run cmp-15 for release
1.5 (its own figures match its release run sign-25) and on the clean build
of sign-26. Run cmp-15's verdict is PARTIAL because it ran without its
frozen table. The frozen figures of release 1.6 count against release
1.5's final layout.

================================================ ============================== ==============================
figure                                           1.5 (cmp-15)                   1.6 (sign-26)
================================================ ============================== ==============================
setup slack, func, slow (ns)                     0.172                          0.204
setup slack, func, typical (ns)                  1.540                          1.526
setup slack, func, fast (ns)                     2.002                          2.012
setup slack, shift, slow (ns)                    6.728                          6.294
setup slack, shift, typical (ns)                 7.962                          7.597
setup slack, shift, fast (ns)                    8.614                          8.361
hold slack, func, slow (ns)                      0.242                          0.254
hold slack, func, typical (ns)                   0.164                          0.159
hold slack, func, fast (ns)                      0.090                          0.087
hold slack, shift, slow (ns)                     0.242                          0.254
hold slack, shift, typical (ns)                  0.164                          0.159
hold slack, shift, fast (ns)                     0.090                          0.087
worst pch\_ setup slack, slow (ns)               2.962                          2.939
worst pch\_ hold slack, fast (ns)                0.123                          0.130
clock to output over the 16 pins, slow view (ns) 0.179 (2.325 to 2.503)         0.164 (2.164 to 2.329)
input setup over the 16 pins, slow view (ns)     0.343 (-0.781 to -0.438)       0.320 (-0.601 to -0.281)
input hold over the 16 pins, slow view (ns)      0.316 (0.808 to 1.124)         0.290 (0.632 to 0.922)
clock to output over the 16 pins, fast view (ns) 0.068 (1.004 to 1.071)         0.070 (0.895 to 0.965)
input setup over the 16 pins, fast view (ns)     0.119 (-0.340 to -0.221)       0.127 (-0.249 to -0.123)
input hold over the 16 pins, fast view (ns)      0.104 (0.380 to 0.484)         0.121 (0.262 to 0.383)
clock gates                                      127                            127
registers behind a gate                          4,559 of 6,154 (74%)           4,559 of 6,159 (74%)
clock tree buffers                               1,523                          1,776
late read clock buffers                          27                             32
clk_vec insertion / skew, slow, own check (ns)   1.775 / 0.280 (6083 registers) 1.691 / 0.265 (6087 registers)
clk_vec insertion / skew, fast, own check (ns)   0.792 / 0.163 (6083 registers) 0.703 / 0.123 (6087 registers)
clk_vec mean register arrival, slow (ns)         1.592                          1.523
clk_vec mean register arrival, fast (ns)         0.695                          0.638
setup TNS, func, slow (ns)                       0.000                          0.000
cells resized by repair                          4,074                          8,235
global route overflow, edges short (tracks over) 0 (162)                        0 (28)
core area (mm2), utilization                     2.581, 59.3%                   2.581, 59.4%
hold buffers                                     798                            562
repair buffers, all kinds                        4,488                          4,800
spare cells and their ties                       384                            384
wire length (mm)                                 2574.4                         2643.8
logic cells                                      29,903                         29,688
placed cells                                     39,354                         39,682
repair buffers (rebuffer)                        3,557                          3,793
power (mW)                                       31.0                           30.4
clock power (mW)                                 7.57                           7.62
sequential power (mW)                            14.22                          14.07
combinational power (mW)                         3.42                           3.40
macro power (mW)                                 5.80                           5.26
leakage power (mW)                               0.062                          0.062
workload energy (nJ)                             2,378                          2,447
IR drop (%)                                      0.122                          0.137
rule counts (trunks/padding/tracks)              0/0/0                          0/0/0
DRC violations                                   0                              0
LVS                                              pass                           pass
verdict                                          PARTIAL                        PASS
cells added                                      -                              6,699
cells removed                                    -                              6,370
cells resized                                    -                              19,407
cells moved                                      -                              32,106
nets rerouted                                    -                              43,637
================================================ ============================== ==============================

Release 1.6 gains 0.032 ns of setup slack and keeps the fast hold slack
within 3 ps. Its mean ``clk_vec`` arrival is 0.07 ns earlier at slow and
its insertion and skew smaller, with 253 more clock buffers. The
shift-mode setup slack fell by 0.43 ns and stays above 6 ns. The workload
run is 528 ``clk_vec`` and 198 ``clk_cfg`` cycles longer with the same
vectors and records, so its mean power is 0.66 mW lower and its energy
2.9% higher; we take the longer run to come from the register accesses,
whose acknowledge now rises a ``clk_vec`` cycle after the read data is
taken, and did not trace it access by access. The SRAMs' power fell by
0.54 mW over the longer window.

Not run
-------

- The sequencer change had no reviewer of its own. It was checked by the
  side-by-side simulations above and by the new tests, not by review.
- The agent-reset faults A1 to A4 of the review are not mended and no
  testbench test runs them. "Haro-FCM interface, Resets" states the rule
  for ``rst_cfg_n`` and ``cfg_req`` that avoids them.
- The race of the old register port was shown by the structural check and
  by forced outcomes in the review's bench, not by a simulation with cell
  delays.
- Release 1.6 was signed off with the 133 MHz limits only. They differ
  from release 1.4's in the ``clk_vec`` period alone, and a longer period
  only adds setup slack (the port budgets are in nanoseconds), so the
  results bound release 1.4's targets, but no sign-off ran with release
  1.4's limits on this layout.
- Run 12 of the bench (``pattern_end_limits``) fails at 7.50 ns in the
  project's four-state simulator, on release 1.4's testbench and RTL as
  well; sign-off's bench simulator passes it. This was not traced.
- ``make mutant-proofs`` and ``make counter-top-mutant`` were not run for
  this release; mutants 19 and 33 are the same as release 1.4's.
- No scan pattern or scan coverage figure was computed, as in earlier
  releases.
