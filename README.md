# Haro-FCM

Haro-FCM is the per-pin fail capture and pattern-compare block of a 16-pin
tester pin-electronics chip, built as one flat hard block in IHP SG13G2. It
sequences test vectors out of a 1,024-vector loop buffer, drives one vector
a cycle to the 16 pin formatters, compares what their comparators return
under mask, and logs the fails as count-plus-address records and as a
1,024-bucket bitmap with a fail counter per pin. It has about 30,000
standard cells and seven SRAM macros. The current release, 1.6, is laid
out for `clk_vec` at 133 MHz (7.50 ns) at the slow corner and also serves
at the specification's 115 MHz, on the outline and pins fixed at RTL
freeze. It replaces releases 1.4 (115 MHz) and 1.5 (133 MHz), whose RTL
had two faults that release 1.6 mends.

![Haro-FCM routed layout](doc/layout.png)

The picture is the routed layout of release 1.6, drawn by
`scripts/layout_image.tcl` from the final DEF of run fix-2 (which the clean checkout of run sign-26 rebuilt byte for byte), then
scaled to 800 pixels and reduced to 256 colours.

The design is described in `doc/`: "Haro-FCM interface" (ports, formats,
registers, timing and resets), "Haro-FCM specification" (units, pipeline,
clock gating, floorplan, budgets and the 133 MHz grade), "Haro-FCM
clock-gating table", "Haro-FCM design review" and "Haro-FCM integration
notes". Runs are listed in "Haro-FCM runs" under `runs/`.

## Targets and results

Every figure comes from one `make signoff` from a clean checkout of
commit e44e581, run sign-26 for release 1.6 (`runs/release-1.6.rst`),
unless a row says otherwise; the own scripts ran on the same layout.
Release 1.5's column is its own release run, sign-25 at commit 3a92e0c.
Release 1.6 has the 133 MHz grade's locked limits
(`signoff/haro_fcm_133.limits.toml`), which are the specification's with
the `clk_vec` period at 7.50 ns.

| target | specification | release 1.6, 133 MHz | release 1.5 (sign-25) |
|---|---|---|---|
| `clk_vec` period | 8.70 ns (grade: 7.50 ns) | 7.50 ns, so 8.70 ns as well | 7.50 ns |
| setup slack, slow corner, `func` | ≥ 0 ns | 0.204 ns | 0.172 ns |
| setup slack, `shift` at 40 ns, slow corner | ≥ 0 ns | 6.294 ns | 6.728 ns |
| hold slack, fast corner, every mode | ≥ 0 ns | 0.087 ns | 0.090 ns |
| power on the sign-off workload | none given (own goal ≤ 33.0 mW at 7.50 ns) | 30.4 mW, over a run 528 cycles longer (energy +2.9%) | 31.0 mW |
| clock gating | the design has clock gating | 127 gates, 4,559 of 6,159 registers behind one, every gate of release 1.5 kept (own script) | 127 gates, 4,559 of 6,154 |
| `clk_vec` insertion delay, slow / fast | ≤ 2.7 ns | 1.691 / 0.703 ns (own script) | 1.775 / 0.792 ns |
| `clk_vec` skew, slow / fast | ≤ 0.6 ns | 0.265 / 0.123 ns (own script) | 0.280 / 0.163 ns |
| mean slow `clk_vec` register arrival, at the hand-off netlist and SPEF | none given | 1.523 ns (release 1.4: 1.668 ns, release 1.2: about 1.51 ns) | 1.592 ns |
| port registers at their ports, slices in their columns | limits of "Haro-FCM specification, Port registers and pin slices" | every limit met (own script) | every limit met |
| outline, pins, pin order, TopVia1 to TopMetal2 | die 1,988.16 x 1,334.34 um, fixed at freeze | as release 1.5's (frozen check) | as release 1.4's |
| static IR drop on each rail | ≤ 3% | 0.137% | 0.122% |
| manufacturability rules (trunks, padding, reserved tracks) | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| DRC (main and extra rules) and LVS | clean | clean | clean |
| logic cells | about 30,000, at most 90,000 | 29,688 (31,158 in synthesis with buffers and ties, 39,682 placed) | 29,903 |
| spare cells | about 1% of the logic cells | 288 in 24 clusters (own script) | 288 in 24 clusters |
| register crossings between the two reset trees | none but a synchronizer's first flop ("Haro-FCM specification, Resets") | none but synchronizer first flops (own script) | 7 registers of the register port |
| vectors, compares, records and bitmap updates per cycle | 1 each | 1.000 each (`+test=workload`, 4,513 cycles) | 1.000 each |
| cycles from a sampled pin state to the taken branch at `pch_` | ≤ 7 | 6, or 4 for a one-vector body (`+test=match_latency`) | the same |
| pin round trip absorbed (`ALIGN_DEPTH` 24) | 278 ns planned at depth 32; 24 to 40 accepted | 180 ns at 7.50 ns, 208.8 ns at 8.70 ns | 180 ns |
| lines and branches covered | 90% | 100% and 100% of the counted 846 and 343, with 40 points under 16 exclusions of the sign-off configuration left out, each with its reason | 100% and 100% of the counted 832 and 334 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (survivors 19, 33; control 109) | 28 of 30, 19 of 20 |
| testbench runs and their time | 12 runs, 40 s | 12 runs, 20.9 s, beside other runs | 12 runs, 18.1 s |

## Status

Signed off: in one `make signoff` from a clean checkout of commit
e44e581, release 1.6 (run sign-26) gave SIGNOFF PASS with 31 checks,
and every own check passed on its layout (scan shift through all eight
chains, the four-state reset check, the fail counters taken to the top,
clock insertion and skew, the rule counts, the floorplan and scan check,
the port and slice placement check, the check for SRAM connections across
a macro, the LEF abstract and port-timing checks of the hand-off views,
the spare cell count, the equivalence of the routed netlist with its RTL,
release 1.5's clock gates kept, the reset crossing check, and the new
tests seen failing on release 1.5's RTL). The RTL was frozen at commit
94f257a with the outline; releases 1.2 to 1.6 change it only by the
patches in `eco/`, `pwr/`, `ver/` and `fix/`, applied by make to copies.

Closed in release 1.6 (see `runs/release-1.6.rst` and "Haro-FCM design
review, Review of release 1.6's register port"):

- `ISSUE_GAP` is set for a wait for the loop stack memory after a vector
  where the inner of two ending loops closes and the outer runs again,
  also with the stream empty, where releases 1.4 and 1.5 left it clear,
  and in both cycles of the two-cycle waits after `STACK_OVERFLOW`. The
  cycles before an outer loop runs again at a pattern's end still set
  none. The tests `issue_gap_empty`, `issue_gap_overflow` and
  `end_gap_clear` check it, and the first two fail on release 1.5's RTL
  (`make fix-tests-before`).
- The register port no longer races the vector reset against `clk_cfg`:
  no register takes data from a flop that the other domain's reset clears,
  but a synchronizer's first flop (`make reset-crossings`, which fails on
  release 1.5's netlists). An access that the vector side served before
  `rst_vec_n` fell can be acknowledged up to the third `clk_cfg` edge after
  the fall, with its own data, and after the reset a restart handshake
  comes before the first access ("Haro-FCM interface, Resets").
  `vec_reset_phases` runs a read and a write against resets at every
  edge ordering of the two clocks, with long and short pulses.
- The reset tests check the edges at which `vec_ready` and the agent come
  back after each reset, which catches sign-off's mutant 17.
- "Haro-FCM interface" states seven behaviours that it left open or gave
  wrongly: `BITMAP` reads during full-rate fails, the `ADDR_STEP` rule, the
  cycle in which a loop reads `LOOP_COUNT`, the idle cycle with records
  still open, the length of a clear sweep, `vec_ready` after `rst_vec_n`,
  and a `BITMAP` read during a clear sweep.

Open, and listed with their reasons in "Haro-FCM specification", "Haro-FCM
design review" and the run records:

- The agent reset has four faults that release 1.5 had as well (design
  review A1 to A4): a request held up through `rst_cfg_n` is served again
  and its acknowledge can go to the next access, a pulse shorter than
  about three `clk_vec` cycles less one `clk_cfg` cycle can hand a cut-off
  read's acknowledge to the next access, and the holding registers load
  during the agent reset. "Haro-FCM interface, Resets" gives the rule that
  avoids them (`rst_cfg_n` low for at least three `clk_cfg` cycles,
  `cfg_req` low from its fall until after it rises). The RTL keeps them,
  since release 1.6 mends only its two faults, and no testbench test runs
  them.
- The testbench's reference model is wrong for a one-vector `MATCH` whose
  next vector waits in the FIFO behind it (finding V4): it counts a
  compare decided after the loop's last decision and expects no
  `MATCH_TIMEOUT`, where the block sets it as "Haro-FCM interface,
  Sequencing field" says. No sign-off run hits the case
  (`make match-timeout-case` shows it).
- Run 12 of the bench (`pattern_end_limits`) fails at 7.50 ns in the
  project's own four-state simulator ("the CLEAR write ended in cycle ...,
  after the vector was due"), on release 1.4's testbench and RTL as well,
  and passes in sign-off's simulator, which the bench check uses. The
  bench's timing of that register write depends on the simulator, and
  this was not traced further.
- At 7.50 ns the block absorbs a pin round trip of 180 ns, against
  208.8 ns at 8.70 ns, since `ALIGN_DEPTH` stays 24 (finding S1).
- The SRAM reads keep about 0.08 ns by construction at 7.50 ns. The rest of
  their slack comes from the built tree's skew, which sign-off measures
  on each layout (finding S2). The stack memory's read data now also
  feeds the `ISSUE_GAP` pulse, whose path synthesis estimated at 0.23 ns
  and OpenSTA reads at 0.55 ns on the hand-off netlist and slow SPEF.
- Mutants 19 (the unreset stack level behind the stack memory's write
  data) and 33 (a pin slice's slot valid bits left set) survive, and
  control mutant 109 (a fail counter's low half stuck full) needs
  `make counter-top`, outside the sign-off bench. No port shows 19 or 33
  by our reading, and the equivalence tool could not decide either
  (`make mutant-proofs`).
- The coverage exclusions name lines by their text, so they also drop
  covered branches and lines from the count. One arm of the register
  port's restart answer is excluded as unreachable.
- The first vector of a 67th open loop still spills a level, and the
  double loop ends after it can wait two cycles (finding V2, stated in the
  interface). With a repeated last vector the sequencer still drops and
  restarts reads that find no room. The rule for the cycles before an
  outer loop runs again is fitted to simulations of `LOOP` loops, not
  proved.
- The queued-replay path of `fcm_seq` is reached by no legal pattern and
  checked by no run.
- A gate held open costs only power and is seen by no test and no scan
  pattern (finding G3). No scan coverage figure is computed.
- `dout0_q`, `dout1_q`, `lstate_q` and `match_exit_addr` stay ungated,
  because the equivalence proof could not decide gates on them, and the
  vector queue entries because a shift follows the match decision.
- Loop ends that outrun the stack memory's one read a cycle still leave a
  cycle without a vector at `pch_` (design review F1). The requirements
  put the loop stack in one 64x64 SRAM, so the gap is a pattern rule
  ("Haro-FCM interface, Sequencing field") rather than removed.
- `frec_ready` reaches the record buffer's level counter 1.81 mm into the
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
- The register port's restart relies on synthesis keeping its two state
  flops as written, so that a reset changes one state bit; nothing
  enforces it (design review A6).

## Releases

Each release is built and signed off by `make signoff` at its own commit,
and its run record in `runs/` holds its figures.

| release | commit | what it is | run record |
|---|---|---|---|
| 1.0 | 8a4966c | first release, 115 MHz | `runs/release-1.rst` |
| 1.1 | cf4299b | layout revision of 1.0: port registers at their pins | `runs/release-1.1.rst` |
| 1.2 | a838076 | functional ECO on 1.1: a pattern may end on a loop end | `runs/release-1.2.rst` |
| 1.3 | 75d022c | 76 more clock gates, laid out again on 1.2's outline and pins | `runs/release-1.3.rst` |
| 1.4 | e5c3816 | metal-only ECO on 1.3 for a sequencer fault (`stack_spill`) | `runs/release-1.4.rst` |
| 1.5 | 3a92e0c | 133 MHz grade of 1.4, laid out again | `runs/release-1.5.rst` |
| 1.6 | e44e581 | two RTL faults of 1.4 and 1.5 mended, laid out again at 133 MHz | `runs/release-1.6.rst` |

Release 1.6 is a new run from synthesis and needs neither ECO layout, so
the Makefile no longer includes `flow/eco1.mk` and `flow/eco2.mk`, which
build release 1.2's functional ECO and release 1.4's metal-only ECO with
`flow/functional_eco.tcl`, `flow/spare_eco.tcl`, `scripts/eco_patch.py`,
`scripts/eco_spares.py`, `scripts/eco_keep.py`,
`scripts/layout_changes.py` and `tests/cases/eco_trace_tb.sv`. These stay
in the tree, outside the build and CI, and run at commit 3a92e0c, whose
`make signoff` rebuilds release 1.3 and release 1.4's ECO on it and signs
off releases 1.4 and 1.5. The patches in `eco/`, `pwr/` and `ver/` are
RTL and testbench changes that release 1.6's sources still build on.

## Release 1.6

Release 1.6 is commit e44e581. Its RTL and testbench are release 1.4's
with the patches in `fix/` (`build/fix/src`, from `make RELEASE=1.6
fix-source`): `fix/fcm_seq.patch` mends the `ISSUE_GAP` pulse,
`fix/fcm_cfg_port.patch` and `fix/haro_fcm.patch` the register port's reset
crossing, and `fix/haro_fcm_tb.patch` adds the tests. `fix/design.json`
differs from `grade/design.json` in the sources and the bench runs.
`RELEASE=1.6`, the default, runs the flow's stages from synthesis under
`build/fix/` with `FLOW_VARIANT=grade` and the grade's functional
constraints, `constraints/haro_fcm_133_func.sdc`, on release 1.5's
floorplan. The clock-tree stage now moves the gates that its repair
makes after a loop-buffer read register back to the register's side of
the strip, as placement does, which changes nothing in release 1.5's
layout. Its sign-off configuration is `signoff/haro_fcm_fix.toml`, with
the grade's locked limits, a `[frozen]` table against release 1.5's final
layout (ports, pins, pin order, outline and the grid's top layers) and a
power goal of 33.0 mW.

A clean checkout of it gave SIGNOFF PASS in `make signoff` (run sign-26,
46 minutes, every own check passing), SIGNOFF PASS in `signoff run
signoff/haro_fcm_fix.toml --release` (run release-7, nothing pending), and
`make handoff` built `build/fix/handoff/` from release 1.6's database with
a manifest that names the commit clean (run handoff-9). Its final DEF and
views are byte for byte those of run fix-2 in the work area, which wrote
its row of `runs/signoff.csv`. `runs/release-1.6.rst` holds the runs, the
causes and mends of both faults, and a before-and-after table against
release 1.5. What changes for the chip is in "Haro-FCM integration notes".

## Building and testing

`make ci` runs what continuous integration runs, on release 1.6: the
testbench with coverage and mutants through the sign-off command (`make
bench`), every testbench fault case of release 1.4 on release 1.4's RTL
and testbench (`make bench-faults`), release 1.6's new tests on release
1.5's RTL, where the `ISSUE_GAP` tests must fail (`make
fix-tests-before`), synthesis, the reset crossing check of the
synthesized netlist (`make reset-crossings-synth`, which first requires
the check to fail on release 1.5's), the flow through placement, the
equivalence check of the placed netlist, the early sign-off checks, and
the floorplan, scan and port placement checks. CI took 710 s (11.8 minutes) on a clean
checkout of commit e44e581, with an empty `HOME` and a `make signoff`
running beside it, and 688 s alone on the record commit 96ce4cb.

`make signoff` rebuilds from a clean checkout to GDS and the hand-off
views (LEF, Liberty per corner, netlist, SPEF, SDC), outside CI: it builds
release 1.5's layout as the start of release 1.6's frozen table and clock
gate comparison, then release 1.6's, and runs the whole sign-off and the
project's own checks on release 1.6; `build/project_checks/steps.txt`
lists each step. `make handoff` then gathers the routed database, GDS, LEF,
Liberty, netlist, SPEF at each RC corner, SDC of each mode, the rule
script and this layout's rule counts into `build/fix/handoff/`, with a
manifest of sizes, sha256 and the commit ("Haro-FCM integration notes, How
the views were made"). `make release-eq` proves the routed netlist equal
to release 1.6's RTL, `make reset-crossings` checks both netlists, `make
gates-kept` compares the clock gates with release 1.5's, and
`scripts/path_groups.tcl` reports the worst setup paths by group on any
stage's database. `make match-timeout-case` runs the trace bench of
finding V4 on release 1.4's RTL and model, and `make mutant-proofs` tries
to prove sign-off's surviving mutants harmless. `RELEASE=1.5`, `1.3` and
`1.1` still run the flow on those releases' sources here (release 1.5's
layout rebuilds byte for byte, the others were not rebuilt), and
`RELEASE=1.2` and `1.4` build their sources and benches; their ECO layouts
and sign-offs build at commit 3a92e0c (see "Releases").

Required tools:

- `signoff`, the installed sign-off command, configured in `signoff/`
- the synthesis, layout, simulation and equivalence tools, whose versions
  and use by step are listed in [tools/README.rst](tools/README.rst)
- the IHP SG13G2 PDK in `$PDK_ROOT` and the OpenROAD flow platform in
  `$FLOW_HOME`, used where they are installed, with OpenROAD for pictures
  and the hand-off SPEF, OpenSTA for the port timing comparison and KLayout
  for the GDS merge
- `patch`, which applies the patches of `eco/`, `pwr/`, `ver/` and `fix/`,
  and Python 3 for the project's own scripts
- Z3 (`z3`), only for the ECO patch scripts of releases 1.2 and 1.4 at
  commit 3a92e0c
