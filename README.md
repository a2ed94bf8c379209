# Haro-FCM

Haro-FCM is the per-pin fail capture and pattern-compare block of a 16-pin
tester pin-electronics chip, built as one flat hard block in IHP SG13G2. It
sequences test vectors out of a 1,024-vector loop buffer, drives one vector
a cycle to the 16 pin formatters, compares what their comparators return
under mask, and logs the fails as count-plus-address records and as a
1,024-bucket bitmap with a fail counter per pin. It has about 30,000
standard cells and seven SRAM macros, and comes in two speed grades with
the same function, pins and outline: release 1.4 at 115 MHz and release
1.5 at 133 MHz, both at the slow corner.

![Haro-FCM routed layout](doc/layout.png)

The picture is the routed layout of release 1.5, drawn by
`scripts/layout_image.tcl` from the final DEF of run grade-3 (which the
clean checkout of run sign-25 rebuilt byte for byte), then scaled to 800
pixels and reduced to 256 colours.

The design is described in `doc/`: "Haro-FCM interface" (ports, formats,
registers, timing and resets), "Haro-FCM specification" (units, pipeline,
clock gating, floorplan, budgets and the 133 MHz grade), "Haro-FCM
clock-gating table", "Haro-FCM design review" and "Haro-FCM integration
notes". Runs are listed in "Haro-FCM runs" under `runs/`.

## Targets and results

Every figure comes from one `make signoff` from a clean checkout of
commit 3a92e0c, run sign-24 for release 1.4 and run sign-25 for release
1.5 (`runs/release-1.5.rst`), unless a row says otherwise. The own scripts
ran on the same layouts. Release 1.4's layout and views are byte for
byte those of its own release (run sign-23). Release 1.5 has the same limits as
release 1.4 but the `clk_vec` period (`signoff/haro_fcm_133.limits.toml`).

| target | specification | release 1.4, 115 MHz | release 1.5, 133 MHz |
|---|---|---|---|
| `clk_vec` period | 8.70 ns (release 1.5: 7.50 ns) | 8.70 ns | 7.50 ns |
| setup slack, slow corner, `func` | ≥ 0 ns | 1.134 ns | 0.172 ns |
| setup slack, `shift` at 40 ns, slow corner | ≥ 0 ns | 6.640 ns | 6.728 ns |
| hold slack, fast corner, every mode | ≥ 0 ns | 0.080 ns | 0.090 ns |
| power on the sign-off workload | none given (own goals: release 1.3 ≤ 33.0 mW, release 1.5 ≤ 33.0 mW at 7.50 ns) | 27.8 mW | 31.0 mW |
| clock gating | the design has clock gating | 127 gates, 4,559 of 6,154 registers behind one | the same 127 gates and registers (own script) |
| `clk_vec` insertion delay, slow / fast | ≤ 2.7 ns | 1.770 / 0.764 ns (own script) | 1.775 / 0.792 ns (own script) |
| `clk_vec` skew, slow / fast | ≤ 0.6 ns | 0.205 / 0.122 ns (own script) | 0.280 / 0.163 ns (own script) |
| mean slow `clk_vec` register arrival, at the hand-off views' netlist and SPEF (port-timing check) | release 1.5: no later than release 1.4's | 1.668 ns | 1.592 ns (release 1.2: about 1.51 ns) |
| port registers at their ports, slices in their columns | limits of "Haro-FCM specification, Port registers and pin slices" | every limit met (own script) | every limit met (own script) |
| outline, pins, pin order, TopVia1 to TopMetal2 | die 1,988.16 x 1,334.34 um, fixed at freeze | as fixed, release 1.3's placement (frozen check) | as release 1.4's (frozen check) |
| static IR drop on each rail | ≤ 3% | 0.135% | 0.122% |
| manufacturability rules (trunks, padding, reserved tracks) | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| DRC (main and extra rules) and LVS | clean | clean | clean |
| logic cells | about 30,000, at most 90,000 | 29,738 in the synthesis of the fixed RTL (39,532 placed, release 1.3's cells) | 29,903 (30,997 in synthesis with buffers and ties, 39,354 placed) |
| spare cells | about 1% of the logic cells | 288 in 24 clusters (own script) | 288 in 24 clusters (own script) |
| vectors, compares, records and bitmap updates per cycle | 1 each | 1.000 each (`+test=workload`, 4,605 cycles) | 1.000 each (4,513 cycles) |
| cycles from a sampled pin state to the taken branch at `pch_` | ≤ 7 | 6, or 4 for a one-vector body (`+test=match_latency`) | the same |
| pin round trip absorbed (`ALIGN_DEPTH` 24) | 278 ns planned at depth 32; 24 to 40 accepted | 208.8 ns | 180 ns |
| lines and branches covered | 90% | 100% and 100% of the counted 832 and 334, with 18 branches excluded; 99.5% and 95.2% of all 879 and 372 (run cov-raw) | the same RTL and testbench: 100% and 100% of the counted 832 and 334, with the same 18 branches excluded |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| testbench runs and their time | 12 runs, 40 s | 12 runs, 24.7 s, beside other runs (13.3 s in sign-23) | 12 runs, 18.1 s, beside other runs |

## Status

Signed off: in one `make signoff` from a clean checkout of commit
3a92e0c, release 1.4 (run sign-24) and release 1.5 (run sign-25) each gave
SIGNOFF PASS with 31 checks, and every own check passed on both layouts
(scan shift through all eight chains, the four-state reset check, the
fail counters taken to the top, clock insertion and skew, the rule counts,
the floorplan and scan check, the port and slice placement check, the
check for SRAM connections across a macro, the LEF abstract and
port-timing checks of the hand-off views, the spare cell count, the
equivalence of each release's routed netlist with its RTL, release 1.4's
testbench fault cases and `stack_spill` on both its routed netlists, and
release 1.5's clock gates against release 1.4's). The RTL was frozen at commit
94f257a with the outline; releases 1.2 to 1.5 change it only by the
patches in `eco/`, `pwr/` and `ver/`, applied by make to copies, and
release 1.5 adds none.

Closed in release 1.5 (see "Haro-FCM specification, 133 MHz grade",
"Haro-FCM design review, Review of the 133 MHz grade" and
`runs/speed-grade.rst`):

- The 133 MHz grade: release 1.4's RTL and testbench, synthesized and laid
  out again at 7.50 ns on release 1.4's outline, pins, pin order, macro
  places and floorplan. Release 1.4's own layout would miss 7.50 ns by
  0.19 ns at its stack levels and 0.16 ns at a clock-gate enable in the
  layout tool's extraction. Resynthesis at the new period closes those,
  and the SRAM reads became the limit: the 2P macros' clock to `DOUT`
  leaves their read registers about 0.01 ns at 7.50 ns. The grade clocks
  the read registers of the record buffer and the bitmap through one more
  buffer, and its ECO stage repairs setup up to 0.15 ns on the routed
  database, which took sign-off's worst slack from 0.099 ns (run grade-1)
  to 0.172 ns.
- Every clock gate of release 1.4 is kept with its registers (`make
  RELEASE=1.5 gates-kept`), with 288 spare cells.
- Design review finding V4 is traced: the random run's `MATCH_TIMEOUT` is a
  fault of the testbench's reference model, not of the RTL (see "Open"
  below). `make match-timeout-case` shows it.
- The note of release 1.4's `rtl` check in the earlier clean run, "not a
  full proof: 1 of 20433 compare points rest on 20000 random cycles
  (u_seq.queue_index[0][0])", was looked at again (see "Release 1.4").
- CI runs release 1.5's bench and the grade's flow through placement, in
  10.3 minutes on a clean checkout beside `make signoff`, against 23
  minutes for release 1.4's (see "Building and testing").

Open, and listed with their reasons in "Haro-FCM specification", "Haro-FCM
design review" and the run records:

- The testbench's reference model is wrong for a one-vector `MATCH` whose
  next vector waits in the FIFO behind it (finding V4): it counts a
  compare decided after the loop's last decision and expects no
  `MATCH_TIMEOUT`, where the block sets it as "Haro-FCM interface,
  Sequencing field" says. The bench is locked and no sign-off run hits
  the case, so releases 1.4 and 1.5 keep it. Fixing the model is the next
  functional job.
- The grade absorbs a pin round trip of 180 ns, against release 1.4's
  208.8 ns, since `ALIGN_DEPTH` stays 24 (finding S1). A pin with a longer
  round trip needs release 1.4.
- The grade's SRAM reads keep about 0.08 ns by construction. The rest of
  their slack comes from the built tree's skew, which sign-off measures
  on each layout (finding S2).
- Mutants 19 (the unreset stack level behind the stack memory's write
  data) and 33 (a pin slice's slot valid bits left set) survive. No port
  shows them by our reading, and the equivalence tool could not decide
  either: each differs only at a memory's data input while it does not
  write, and with that input masked the proofs ran out of time
  (`make mutant-proofs`).
- The coverage exclusions name lines by their text, so they also drop 20
  covered branches and 43 covered lines from the count.
- The first vector of a 67th open loop still spills a level, and the
  double loop ends after it can wait two cycles (finding V2, stated in the
  interface). With a repeated last vector the sequencer still drops and
  restarts reads that find no room, so the cycles before an outer loop
  runs again depend on the repeat count modulo 3. The rule for those
  cycles is fitted to simulations of `LOOP` loops, not proved.
- The queued-replay path of `fcm_seq` is reached by no legal pattern and
  checked by no run.
- The slow Liberty view's mean clock arrival is 0.16 ns later than release
  1.2's in releases 1.3 and 1.4, and 0.08 ns later in release 1.5, so a
  chip top that takes one of them in release 1.2's place must rebalance
  ("Haro-FCM integration notes").
- A gate held open costs only power and is seen by no test and no scan
  pattern (finding G3). No scan coverage figure is computed.
- `dout0_q`, `dout1_q`, `lstate_q` and `match_exit_addr` stay ungated,
  because the equivalence proof could not decide gates on them, and the
  vector queue entries because a shift follows the match decision.
- The port-timing check lists four timer differences, all on the safe side:
  the Liberty view asks up to 53 ps more hold on `vec_valid` and up to
  22 ps more on `vec_data` and `vec_addr` at slow than the routed netlist
  (`runs/clock-gating.rst`), and in release 1.5 43 ps more on `cfg_req`
  (`runs/speed-grade.rst`).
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

## Release 1.5

Release 1.5 is commit 3a92e0c, the 133 MHz grade of release 1.4. Its
RTL and testbench are release 1.4's (`build/ver/src`, from `make
ver-source`), and `grade/design.json` differs from `ver/design.json` only
in `clk_vec`'s period and target of 7.5 ns. `RELEASE=1.5` runs the flow's
stages from synthesis under `build/grade/` with `FLOW_VARIANT=grade` and
the grade's functional constraints, `constraints/haro_fcm_133_func.sdc`,
which differ from the functional constraints only in the `clk_vec` period
and the two crossing bounds that equal it. The grade adds two steps to the
flow: the read registers of the record buffer and the bitmap are clocked
one buffer late (`flow/cts.tcl`), and the ECO stage repairs setup up to a
0.15 ns margin (`flow/eco.tcl`). Its sign-off configuration is
`signoff/haro_fcm_133.toml`, with the grade's locked limits
(`signoff/haro_fcm_133.limits.toml`), a `[frozen]` table against release
1.4's final layout (ports, pins, pin order, outline and the grid's top
layers) and a power goal of 33.0 mW.

A clean checkout of it gave SIGNOFF PASS for releases 1.4 and 1.5 in `make
signoff` (runs sign-24 and sign-25, every own check passing on both
layouts), SIGNOFF PASS in `signoff run signoff/haro_fcm_133.toml
--release` (run release-6, nothing pending), and `make handoff
RELEASE=1.5` built the hand-off folder from release 1.5's database with a
manifest that names the commit clean (run handoff-8). Release 1.5's
layout is byte for byte that of run grade-3 in the work area, which wrote
its row of `runs/signoff.csv`. `runs/release-1.5.rst` holds the release
runs and a before-and-after table against release 1.4 and against release
1.4's netlist laid out again at 7.50 ns, and `runs/speed-grade.rst` the
runs that led there. The hand-off views that changed are in "Haro-FCM
integration notes".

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

Release 1.4's routed netlist is proved equal to its fixed RTL in full by
`make RELEASE=1.4 ver-eq`, which compares every output and SRAM input from
reset. One clean `make signoff` of commit 7fd42ed also ended sign-off's own
RTL comparison of release 1.4 with the note "not a full proof: 1 of 20433
compare points rest on 20000 random cycles (u_seq.queue_index[0][0])",
which release 1.3's comparison in the same run did not have. It was not
seen again: that comparison, run again on a build of the same commit, and
again in runs grade-1, grade-3, sign-24 and sign-25, proved every point with none left to random
cycles. The rerun counted 20,423 compare points (148 outputs, 6,167
register next states, 6,135 clocks, 6,135 resets and 1,838 macro inputs),
ten fewer than the note, so the noted run may have compared other
inputs. `u_seq.queue_index[0][0]` has the same logic, cell for cell, in
release 1.3's and release 1.4's routed netlists, since the fix to
`push_leaves` reaches only the stack levels and the stack memory, so the
fix does not explain the note, and its cause stays unknown.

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

`make ci` runs what continuous integration runs, on release 1.5: the
testbench with coverage and mutants through the sign-off command (`make
RELEASE=1.5 bench`), every testbench fault case of release 1.4 (`make
bench-faults`), the grade's synthesis, the flow through placement, the
equivalence check of the placed netlist, the early sign-off checks, and
the floorplan, scan and port placement checks. Release 1.5 left the
benches of releases 1.1, 1.2 and 1.4 and release 1.1's flow out of CI:
the benches of releases 1.1 and 1.2 now run at the start of `make
signoff`, release 1.4's bench runs in its sign-off there (release 1.5's
RTL and testbench are the same), and `make synth place eq early
check-floorplan` still run release 1.1's flow by hand. CI took 617 s
(10.3 minutes) on a clean checkout of commit 3a92e0c, with an empty
`HOME` and a `make signoff` running beside it (`runs/release-1.5.rst`).

`make signoff` rebuilds from a clean checkout to GDS and the hand-off
views (LEF, Liberty per corner, netlist, SPEF, SDC), outside CI: it runs
the benches of releases 1.1 and 1.2, then builds release 1.3's layout and
release 1.4's ECO on it, and release 1.5's layout, and runs the whole
sign-off and the project's own checks on releases 1.4 and 1.5;
`build/project_checks/steps.txt` lists each step of each release. `make
handoff RELEASE=1.5` then gathers the routed database, GDS, LEF, Liberty,
netlist, SPEF at each RC corner, SDC of each mode, the rule script and
this layout's rule counts into `build/grade/handoff/`, with a manifest of
sizes, sha256 and the commit ("Haro-FCM integration notes, How the views
were made"); `RELEASE=1.4`, `1.3`, `1.2` and `1.1` do the same for the
older releases into `build/ver/handoff/`, `build/pwr/handoff/`,
`build/eco1/handoff/` and `build/handoff/`, whose layouts keep their own
targets (`make RELEASE=1.2 eco1-final`, `make RELEASE=1.3 final`). For
release 1.5, `make RELEASE=1.5 release-eq` proves the routed netlist equal
to release 1.4's RTL, `make RELEASE=1.5 gates-kept` compares its clock
gates with release 1.4's, and `scripts/path_groups.tcl` reports the worst
setup paths by group on any stage's database. For release 1.4, `make
RELEASE=1.4 ver-eq` proves the ECO's routed netlist equal to the fixed
RTL, `make RELEASE=1.4 ver-netlist-test` runs `stack_spill` on both routed
netlists, `make mutant-proofs` tries to prove sign-off's surviving mutants
harmless, and `make match-timeout-case` runs the trace bench of finding V4.
`make RELEASE=1.3 pwr-eq12` proves release 1.3's synthesis equal to release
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
