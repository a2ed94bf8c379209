# Haro-FCM

Haro-FCM is the per-pin fail capture and pattern-compare block of a 16-pin
tester pin-electronics chip, built as one flat hard block in IHP SG13G2. It
sequences test vectors out of a 1,024-vector loop buffer, drives one vector
a cycle to the 16 pin formatters, compares what their comparators return
under mask, and logs the fails as count-plus-address records and as a
1,024-bucket bitmap with a fail counter per pin. It runs at 115 MHz at the
slow corner, with about 30,000 standard cells and seven SRAM macros.

![Haro-FCM routed layout](doc/layout.png)

The picture is the routed layout of release 1.4, drawn by
`scripts/layout_image.tcl` from the final DEF of the ECO built at commit
c48bdce (run ver-2's layout, which the clean checkout of run sign-23
rebuilt byte for byte), then scaled to 800 pixels and reduced to 256
colours. It differs from release 1.3's layout only in the wires of two
nets.

The design is described in `doc/`: "Haro-FCM interface" (ports, formats,
registers, timing and resets), "Haro-FCM specification" (units, pipeline,
clock gating, floorplan and budgets), "Haro-FCM clock-gating table",
"Haro-FCM design review" and "Haro-FCM integration notes". Runs are listed
in "Haro-FCM runs" under `runs/`.

## Targets and results

Every figure comes from run sign-23, the release 1.4 half of a `make
signoff` from a clean checkout of commit e5c3816 (record in
`runs/release-1.4.rst`), unless the row says otherwise. Release 1.4 is
release 1.3 with one sequencer fault fixed by a metal-only ECO (two nets
routed again) and signed off with a testbench extended for it; release
1.3's figures, signed off in the same run (sign-22), are in the record.

| target | specification | measured |
|---|---|---|
| setup slack at 8.70 ns, slow corner, `func` | ≥ 0 ns | 1.134 ns |
| setup slack, `shift` at 40 ns, slow corner | ≥ 0 ns | 6.640 ns |
| hold slack, fast corner, every mode | ≥ 0 ns | 0.080 ns |
| power on the sign-off workload | none given (release 1.3's own goal was ≤ 33.0 mW) | 27.8 mW |
| clock gating | the design has clock gating | 127 gates, 4,559 of 6,154 registers behind one |
| `clk_vec` insertion delay, slow / fast | ≤ 2.7 ns | 1.770 / 0.764 ns over every register (own script) |
| `clk_vec` skew, slow / fast | ≤ 0.6 ns | 0.205 / 0.122 ns (own script) |
| port registers at their ports, slices in their columns | limits of "Haro-FCM specification, Port registers and pin slices" | every limit met (own script) |
| outline | die 1,988.16 x 1,334.34 um, fixed at freeze | as fixed; every cell, pin and the grid's top layers unchanged from release 1.3 (frozen check) |
| size of the ECO | own goals: no cell added, removed or moved, at most 2 nets routed again | 0, 0, 0 and 2 |
| static IR drop on each rail | ≤ 3% | 0.135% (1.62 mV) |
| manufacturability rules (trunks, padding, reserved tracks) | 0, 0, 0 | 0, 0, 0 |
| DRC (main and extra rules) and LVS | clean | clean |
| logic cells | about 30,000, at most 90,000 | 29,738 in the synthesis of the fixed RTL (30,932 with buffers and ties); the layout keeps release 1.3's cells, 39,532 placed |
| spare cells | about 1% of the logic cells | 288 in 24 clusters, none used by the ECO (own script) |
| vectors, compares, records and bitmap updates per cycle | 1 each | 1.000 each (`+test=workload`) |
| cycles from a sampled pin state to the taken branch at `pch_` | ≤ 7 | 6, or 4 for a one-vector body (`+test=match_latency`) |
| lines and branches covered | 90% | 100% and 100% of the counted 832 and 334, with 18 branches excluded; 99.5% and 95.2% of all 879 and 372 without the exclusions (run cov-raw) |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 |
| testbench runs and their time | 12 runs, 40 s | 12 runs, 13.3 s in the sign-off bench (12.0 s for release 1.3's bench in run sign-22) |

## Status

Signed off: in one `make signoff` from a clean checkout of commit
e5c3816, release 1.3 (run sign-22) and release 1.4 (run sign-23) each gave
SIGNOFF PASS, and every own check passed on both layouts (scan shift
through all eight chains, the four-state reset check, the fail counters
taken to the top, clock insertion and skew, the rule counts, the
floorplan and scan check, the port and slice placement check, the check
for SRAM connections across a macro, the LEF abstract and port-timing
checks of the hand-off views, the spare cell count, and the equivalence of
each release's routed netlist with its RTL; on release 1.4 also every
testbench fault case and `stack_spill` on both routed netlists). The RTL
was frozen at commit 94f257a with the outline; releases 1.2, 1.3 and 1.4
change it only by the patches in `eco/`, `pwr/` and `ver/`, applied by
make to copies.

Closed in release 1.4 (see "Haro-FCM design review, Review of release
1.4's sequencer fix" and `runs/verification-closure.rst`):

- A new test, `stack_spill`, found that release 1.3 spilled a loop level
  to the stack memory when a loop that ends at once closed without a
  fetch, so double loop ends after it waited a cycle, with `ISSUE_GAP`
  set, where "Haro-FCM interface, Sequencing field" gives no wait. Release
  1.4 drops the stale term of `push_leaves`, and the ECO moves two load
  pins onto a net that already carried the fixed function: no cell added
  and none used from the spares, two nets routed again, the routed netlist
  proved equal to the fixed RTL, and `stack_spill` failing on release
  1.3's routed netlist and passing on release 1.4's.
- "Haro-FCM interface, End of a pattern" now gives the cycles before an
  outer loop runs again when 3 to 30 loops end on the last vector, and the
  cycle of a vector behind a repeated last vector, and "Sequencing field"
  says when a loop waits in the stack memory with its read on its way
  (finding E15). `pattern_end_gaps` and `pattern_end_late` check each value
  at its exact cycle.
- Findings E8, E11 and E13 have the directed tests `clear_at_idle`,
  `delays_at_idle` and `match_at_pass_end`.
- Release 1.3's surviving mutants: 104 was the fault and is gone; pin 8's
  counter (now 108) is caught by `make counter-top`, whose fault case
  applies the mutant's own text.
- Coverage: `record_drops` reaches 3 of release 1.3's 21 uncovered
  branches, and the other 18 are excluded with their reasons.
- The testbench asserts each reset after six cycles of running clocks, as
  at power-up. The reset term in release 1.3's gate enables is no longer
  needed, and stays in the RTL ("Haro-FCM specification, Reset term").
- Every new check was first seen to fail on an RTL or model copy with the
  fault it looks for (`make RELEASE=1.4 bench-faults`, 14 copies).

Open, and listed with their reasons in "Haro-FCM specification", "Haro-FCM
design review" and the run records:

- Mutants 19 (the unreset stack level behind the stack memory's write
  data) and 33 (a pin slice's slot valid bits left set) survive. No port
  shows them by our reading, and the equivalence tool could not decide
  either: each differs only at a memory's data input while it does not
  write, and with that input masked the proofs ran out of time
  (`make mutant-proofs`).
- The coverage exclusions name lines by their text, so they also drop 20
  covered branches and 43 covered lines from the count.
- The review of the fix left open one random run of the reviewer's own
  pattern generator that ended with `MATCH_TIMEOUT` set where the bench's
  model expected none, the same on releases 1.3 and 1.4 (finding V4). It
  was not traced to an illegal pattern, an RTL fault or a model fault.
- The first vector of a 67th open loop still spills a level, and the
  double loop ends after it can wait two cycles (finding V2, stated in the
  interface). With a repeated last vector the sequencer still drops and
  restarts reads that find no room, so the cycles before an outer loop
  runs again depend on the repeat count modulo 3. The rule for those
  cycles is fitted to simulations of `LOOP` loops, not proved.
- The queued-replay path of `fcm_seq` is reached by no legal pattern and
  checked by no run.
- The slow Liberty view's mean clock arrival is 0.16 ns later than release
  1.2's, so a chip top that takes release 1.3 or 1.4 in release 1.2's
  place must rebalance ("Haro-FCM integration notes"). The next layout
  job should hold insertion delay to the released figure.
- A gate held open costs only power and is seen by no test and no scan
  pattern (finding G3). No scan coverage figure is computed.
- `dout0_q`, `dout1_q`, `lstate_q` and `match_exit_addr` stay ungated,
  because the equivalence proof could not decide gates on them, and the
  vector queue entries because a shift follows the match decision.
- The port-timing check lists three timer differences, all on the safe side:
  the Liberty view asks up to 53 ps more hold on `vec_valid` and up to
  22 ps more on `vec_data` and `vec_addr` at slow than the routed netlist
  (`runs/clock-gating.rst`).
- Loop ends that outrun the stack memory's one read a cycle still leave a
  cycle without a vector at `pch_` (design review F1). The requirements
  put the loop stack in one 64x64 SRAM, so the gap is a pattern rule
  ("Haro-FCM interface, Sequencing field") rather than removed.
- `frec_ready` reaches the record buffer's level counter 1.66 mm into the
  die and three gate enables, and `fcm_vec_in`'s queue lies below the
  north edge. Both have slack ("Haro-FCM specification, Port registers and
  pin slices", finding G2).
- Jumps and calls to another loop-buffer index are not built. The rule
  that they would need is in "Haro-FCM specification, Verification".
- The placer ignores placement blockages, so the halo blockages change
  nothing at global placement (`runs/loop-buffer-corner.rst`).
- The kit gives no reason for marking the clock-gate cell `dont_use`, and
  its timing tables were not checked against a transistor-level
  simulation ("Haro-FCM specification, Clock gates").

## Release 1.4

Release 1.4 is commit e5c3816. It is release 1.3 with the sequencer
fault that its new testbench found fixed by a metal-only ECO on release
1.3's routed database, so it drops into the chip top in release 1.3's
place. Its RTL is release 1.3's with `ver/fcm_seq.patch`, and its
testbench is release 1.2's with `ver/haro_fcm_tb.patch`; `make
ver-source` applies both to copies. `flow/eco2.mk` derives the patch
(`scripts/eco_spares.py`) and applies it (`flow/spare_eco.tcl`), using
spare cells only where no implemented net already carries the new
function. Its sign-off configuration is `signoff/haro_fcm_ver.toml`, with
the locked limits, no power setting, a `[frozen]` table against release
1.3's final layout (base layers, ports, pins, pin order, outline and
clock tree) and goals of no cell added, removed or moved and at most two
nets routed again.

A clean checkout of it gave SIGNOFF PASS for releases 1.3 and 1.4 in `make
signoff` (runs sign-22 and sign-23, every own check passing on both
layouts), SIGNOFF PASS in `signoff run signoff/haro_fcm_ver.toml
--release` (run release-5, nothing pending), and `make handoff
RELEASE=1.4` built the hand-off folder from release 1.4's database with a
manifest that names the commit clean (run handoff-7).
`runs/release-1.4.rst` holds the runs and a before-and-after table against
release 1.3. The hand-off views that changed are in "Haro-FCM integration
notes".

## Release 1.3

Release 1.3 is commit 75d022c. It is release 1.2's function with 76 more
clock gates, built again from synthesis on release 1.2's outline, pins,
pin order and constraints, so that it drops into the chip top in release
1.2's place. Its RTL is release 1.2's with the patches in `pwr/`, which
`make pwr-source` applies to a copy, and `RELEASE=1.3` builds it under
`build/pwr/` with the same flow, which adds the spare cells for this
release only. Its sign-off configuration is `signoff/haro_fcm_pwr.toml`,
with a `[frozen]` table against release 1.2's final layout (ports, pins,
pin order, outline and the grid's top layers) and goals of at most
33.0 mW and at least 0.521 ns of setup slack.

A clean checkout of it gave SIGNOFF PASS for releases 1.2 and 1.3 in `make
signoff` (runs sign-20 and sign-21, every own check passing on both
layouts), SIGNOFF PASS in `signoff run signoff/haro_fcm_pwr.toml
--release` (run release-4, nothing pending), and `make handoff
RELEASE=1.3` built the hand-off folder from release 1.3's database with a
manifest that names the commit clean (run handoff-6). `runs/release-1.3.rst`
holds the runs and a before-and-after table against release 1.2. What an
integrator sees change is in "Haro-FCM integration notes".

## Release 1.2

Release 1.2 is commit a838076, the first functional change to the released
block: a pattern that ends on a loop end now reaches `IDLE` with no
further vector. It is an ECO on release 1.1's routed database, with the
same outline, macro places, pins and pin order, and the same locked
limits. Release 1.1's RTL, testbench and flow stay as they were, so make
still builds release 1.1; the RTL and testbench changes are patches in
`eco/`, which `make eco-source` applies to a copy, and `flow/eco1.mk` and
`flow/functional_eco.tcl` derive and apply the layout patch. Its sign-off
configuration is `signoff/haro_fcm_eco1.toml`, with a `[frozen]` table
against release 1.1's final layout and goals on the size of the change.

A clean checkout of it gave SIGNOFF PASS for both releases in `make
signoff` (runs sign-15 and sign-16, every own check passing on both
layouts), SIGNOFF PASS in `signoff run signoff/haro_fcm_eco1.toml
--release` (run release-3, nothing pending), and `make handoff RELEASE=1.2`
built the hand-off folder from the ECO's database with a manifest that
names the commit clean (run handoff-5). `runs/release-1.2.rst` holds the
runs and a before-and-after table against release 1.1. The host rule that
changed, and which views differ from release 1.1's, are in "Haro-FCM
integration notes".

## Release 1.1

Release 1.1 is commit cf4299b (tag v1.1), and it still builds from every
later commit (`make signoff` builds it first). It is a layout revision of release
1.0 with the same RTL, outline, macro places, pins and locked limits. A
clean checkout of it gave SIGNOFF PASS in `make signoff` (run sign-12,
every own check passing, the port and slice placement check and the
counter test included) and in `signoff run signoff/haro_fcm.toml
--release` (run release-2, nothing pending), and `make handoff` built the
hand-off folder with a manifest that names the commit clean (run
handoff-4). `runs/release-1.1.rst` holds the runs and a before-and-after
table against release 1.0.

What changed from 1.0: the port registers sit at their pins and the pin
slices in their columns, which brings the 16 pins' clock-to-output
spread in the slow view from 1.152 to 0.257 ns; the constant record bits
have their own tie cells; the rule counts of `make signoff` go under
`build/`; and `make signoff` runs `counter_top` and the new placement
check. The worst setup slack fell from 1.394 to 1.242 ns (see "Status"),
and the Liberty views, netlist, SPEF and GDS are new, with the same pins
("Haro-FCM integration notes").

## Release 1.0

Release 1.0 is commit 8a4966c (tag v1.0), and it still builds from it. A
clean checkout of it gave SIGNOFF PASS in
`make signoff` (run sign-10, every own check passing) and in
`signoff run signoff/haro_fcm.toml --release` (run release-1, nothing
pending), and `make handoff` built the hand-off folder from that layout
(run handoff-3), with setup slack 1.394 ns and hold slack 0.076 ns
(`runs/release-1.rst`). Its hand-off manifest reads "dirty" only because
its `make signoff` appended a row to `runs/rules.csv`. The views and their use are
described in "Haro-FCM integration notes".

## Building and testing

`make ci` runs what continuous integration runs: the testbench with
coverage and mutants through the sign-off command, on release 1.1's RTL, on
release 1.2's patched RTL and testbench (`make bench-eco1`) and on release
1.4's RTL and testbench (`make bench-ver`, which extends release 1.3's
bench on release 1.3's RTL with the fix), every testbench fault case of
release 1.4 (`make bench-faults`), synthesis, the flow through placement,
the equivalence check of the placed netlist, the early sign-off checks,
and the floorplan, scan and port placement checks. `make signoff`
rebuilds from a clean checkout to GDS and the hand-off views (LEF,
Liberty per corner, netlist, SPEF, SDC): release 1.1's layout, release
1.2's ECO on it, release 1.3's layout and release 1.4's ECO on it, and
runs the whole sign-off and the project's own checks on releases 1.3 and
1.4, outside CI; `build/project_checks/steps.txt` lists each step of each
release. `make handoff RELEASE=1.4` then gathers the routed database,
GDS, LEF, Liberty, netlist, SPEF at each RC corner, SDC of each mode, the
rule script and this layout's rule counts into `build/ver/handoff/`, with
a manifest of sizes, sha256 and the commit ("Haro-FCM integration notes,
How the views were made"); `RELEASE=1.3`, `1.2` and `1.1` do the same for
the older releases into `build/pwr/handoff/`, `build/eco1/handoff/` and
`build/handoff/`. For release 1.4, `make RELEASE=1.4 ver-eq` proves the
ECO's routed netlist equal to the fixed RTL, `make RELEASE=1.4
ver-netlist-test` runs `stack_spill` on both routed netlists, and `make
mutant-proofs` tries to prove sign-off's surviving mutants harmless. `make
RELEASE=1.3 pwr-eq12` proves release 1.3's synthesis equal to release
1.2's RTL with the gates read as enables, `make RELEASE=1.3 gating-plan`
writes the gating table once release 1.2 has been signed off, and `make
RELEASE=1.3 gate-timing` reports each gate's enable timing.

Required tools:

- `signoff`, the installed sign-off command, configured in `signoff/`
- the synthesis, layout, simulation and equivalence tools, whose versions
  and use by step are listed in [tools/README.rst](tools/README.rst)
- the IHP SG13G2 PDK in `$PDK_ROOT` and the OpenROAD flow platform in
  `$FLOW_HOME`, used where they are installed, with OpenROAD for pictures
  and the hand-off SPEF, OpenSTA for the port timing comparison and KLayout
  for the GDS merge
- Z3 (`z3`), the SAT solver with which the ECOs' patch scripts prove each
  net they reuse, and `patch`, which applies the patches of `eco/`, `pwr/`
  and `ver/`
