# Haro-FCM

Haro-FCM is the per-pin fail capture and pattern-compare block of a 16-pin
tester pin-electronics chip, built as one flat hard block in IHP SG13G2. It
sequences test vectors out of a 1,024-vector loop buffer, drives one vector
a cycle to the 16 pin formatters, compares what their comparators return
under mask, and logs the fails as count-plus-address records and as a
1,024-bucket bitmap with a fail counter per pin. It runs at 115 MHz at the
slow corner, with about 30,000 standard cells and seven SRAM macros.

![Haro-FCM routed layout](doc/layout.png)

The picture is the routed layout of release 1.3, drawn by
`scripts/layout_image.tcl` from the final DEF of run sign-17 (commit
5fa5c90), which the clean checkouts of runs sign-19 and sign-21 rebuilt
byte for byte, then scaled to 800 pixels and reduced to 256 colours.

The design is described in `doc/`: "Haro-FCM interface" (ports, formats,
registers, timing and resets), "Haro-FCM specification" (units, pipeline,
clock gating, floorplan and budgets), "Haro-FCM clock-gating table",
"Haro-FCM design review" and "Haro-FCM integration notes". Runs are listed
in "Haro-FCM runs" under `runs/`.

## Targets and results

Every figure comes from run sign-21, the release 1.3 half of a `make
signoff` from a clean checkout of commit 75d022c (record in
`runs/release-1.3.rst`), unless the row says otherwise. Release 1.3 is
release 1.2's function with its clocks gated, built again from synthesis
on release 1.2's outline and pins; release 1.2's figures, signed off in
the same run (sign-20), are in its section below and in the record.

| target | specification | measured |
|---|---|---|
| setup slack at 8.70 ns, slow corner, `func` | ≥ 0 ns (own goal: ≥ 0.521 ns, release 1.2's) | 1.134 ns |
| setup slack, `shift` at 40 ns, slow corner | ≥ 0 ns | 6.640 ns |
| hold slack, fast corner, every mode | ≥ 0 ns | 0.080 ns |
| power on the sign-off workload | own goal: ≤ 33.0 mW, 20% below release 1.2's 41.5 mW | 27.8 mW (clock 6.75, registers 12.47, SRAMs 5.50, other logic 3.09) |
| clock gating | the design has clock gating | 127 gates, 4,559 of 6,154 registers behind one (51 and 1,784 in release 1.2) |
| `clk_vec` insertion delay, slow / fast | ≤ 2.7 ns | 1.770 / 0.764 ns over every register, gated ones included (own script) |
| `clk_vec` skew, slow / fast | ≤ 0.6 ns | 0.205 / 0.122 ns (own script) |
| port registers at their ports, slices in their columns | limits of "Haro-FCM specification, Port registers and pin slices" | every limit met (own script) |
| spread over the 16 pins in the slow Liberty view | none given | clock-to-output 0.249 ns, input setup 0.079 ns, hold 0.092 ns |
| outline | die 1,988.16 x 1,334.34 um, fixed at freeze | as fixed, pins and pin order unchanged from release 1.2 (frozen check) |
| utilization, scan-netlist cells and macros over the core | 56% at freeze | 56.0% on the 1,968.00 x 1,311.66 um core |
| static IR drop on each rail | ≤ 3% | 0.135% (1.62 mV) |
| manufacturability rules (trunks, padding, reserved tracks) | 0, 0, 0 | 0, 0, 0 |
| DRC (main and extra rules) and LVS | clean | clean |
| logic cells | about 30,000, at most 90,000 | 29,855 (30,967 in synthesis, with buffers and ties) |
| spare cells | about 1% of the logic cells | 288 in 24 clusters, with 96 tie cells (own script) |
| vectors, compares, records and bitmap updates per cycle | 1 each | 1.000 each (`+test=workload`) |
| cycles from a sampled pin state to the taken branch at `pch_` | ≤ 7 | 6, or 4 for a one-vector body (`+test=match_latency`) |
| lines and branches covered | 90% | 99.1%, 94.4% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 |

## Status

Signed off: in one `make signoff` from a clean checkout of commit 75d022c,
release 1.2 (run sign-20) and release 1.3 (run sign-21) each gave SIGNOFF
PASS, and every own check passed on both layouts (scan shift through all
eight chains after failing with a gate's test enable tied low, the
four-state reset check, the fail counters taken to the top, clock
insertion and skew, the rule counts, the floorplan and scan check, the port
and slice placement check, the check for SRAM connections across a macro,
the LEF abstract and port-timing checks of the hand-off views, the spare
cell count on release 1.3, and the equivalence of each release's netlist
with its RTL, release 1.3's also with release 1.2's RTL, its gates read as
enables). The RTL was frozen at commit 94f257a with the outline; releases
1.2 and 1.3 change it only by the patches in `eco/` and `pwr/`, applied by
make to copies.

Closed in release 1.3 (see "Haro-FCM specification, Clock gating of release
1.3" and "Haro-FCM design review, Review of the clock-gating plan"):

- 76 new clock gates, each on its bank's own hold condition, take the
  workload's power from 41.5 to 27.8 mW, with the setup slack back at
  1.134 ns, where release 1.2's ECO had left 0.521 ns
  (`runs/clock-gating.rst`).
- The layout carries 288 spare cells for metal-only fixes, counted by an
  own check.

Open, and listed with their reasons in "Haro-FCM specification", "Haro-FCM
design review" and the run records:

- Four mutants survive in sign-off's count on release 1.3, and the locked
  testbench has no test for them. Two are new with the gates: 19 drops the
  reset of the stack level that feeds the stack memory's write data, and 33
  narrows the slot valid gate's enable so that a slot's valid bit is not
  cleared after a stream ends. By our reading neither reaches a port, which
  no run has shown. 104 and 109 are release 1.2's control mutants 101 and
  106 under new numbers: the stream term of `push_leaves` in `fcm_seq` held
  at 0, which has no test, and pin 8's counter, which `make counter-top`
  catches (`runs/mutant-105.rst`).
- Branch coverage fell from 99.1% to 94.4%, since the `if` that each gated
  register keeps in its body has an `else` arm that the gated clock no
  longer reaches.
- A gate held open costs only power and is seen by no test and no scan
  pattern (finding G3). No scan coverage figure is computed.
- `dout0_q`, `dout1_q`, `lstate_q` and `match_exit_addr` stay ungated,
  because the equivalence proof could not decide gates on them, and the
  vector queue entries because a shift follows the match decision.
- The port-timing check lists three timer differences, all on the safe side:
  the Liberty view asks up to 53 ps more hold on `vec_valid` and up to
  22 ps more on `vec_data` and `vec_addr` at slow than the routed netlist
  (`runs/clock-gating.rst`).
- "Haro-FCM interface, End of a pattern" leaves open the number of cycles
  without a vector before an outer loop runs again where four to 30 loops
  end on a pattern's last vector, and whether a vector behind a repeated
  last vector waits one or two cycles. Design review findings E8, E11 and
  E13 have no directed test, and none could be added while the testbench
  is locked.
- Loop ends that outrun the stack memory's one read a cycle still leave a
  cycle without a vector at `pch_` (design review F1). The requirements
  put the loop stack in one 64x64 SRAM, so the gap is a pattern rule
  ("Haro-FCM interface, Sequencing field") rather than removed.
- `frec_ready` reaches the record buffer's level counter 1.66 mm into the
  die and now also three gate enables, and `fcm_vec_in`'s queue lies
  below the north edge. Both have slack ("Haro-FCM specification, Port
  registers and pin slices", finding G2).
- Jumps and calls to another loop-buffer index are not built. The rule
  that they would need is in "Haro-FCM specification, Verification".
- The placer ignores placement blockages, so the halo blockages change
  nothing at global placement (`runs/loop-buffer-corner.rst`).
- The kit gives no reason for marking the clock-gate cell `dont_use`, and
  its timing tables were not checked against a transistor-level
  simulation ("Haro-FCM specification, Clock gates").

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
1.3's gated RTL with that testbench (`make bench-pwr`), synthesis, the flow
through placement, the equivalence check of the placed netlist, the early
sign-off checks, and the floorplan, scan and port placement checks. `make
signoff` rebuilds from a clean checkout to GDS and the hand-off views (LEF,
Liberty per corner, netlist, SPEF, SDC): release 1.1's layout, release
1.2's ECO on it and release 1.3's layout, and runs the whole sign-off and
the project's own checks on releases 1.2 and 1.3, outside CI;
`build/project_checks/steps.txt` lists each step of each release. `make
handoff RELEASE=1.3` then gathers the routed database, GDS, LEF, Liberty,
netlist, SPEF at each RC corner, SDC of each mode, the rule script and this
layout's rule counts into `build/pwr/handoff/`, with a manifest of sizes,
sha256 and the commit ("Haro-FCM integration notes, How the views were
made"); `RELEASE=1.2` and `RELEASE=1.1` do the same for the older releases
into `build/eco1/handoff/` and `build/handoff/`. `make RELEASE=1.3
pwr-eq12` proves release 1.3's synthesis equal to release 1.2's RTL with
the gates read as enables, `make RELEASE=1.3 gating-plan` writes the
gating table once release 1.2 has been signed off, and `make RELEASE=1.3
gate-timing` reports each gate's enable timing.

Required tools:

- `signoff`, the installed sign-off command, configured in `signoff/`
- the synthesis, layout, simulation and equivalence tools, whose versions
  and use by step are listed in [tools/README.rst](tools/README.rst)
- the IHP SG13G2 PDK in `$PDK_ROOT` and the OpenROAD flow platform in
  `$FLOW_HOME`, used where they are installed, with OpenROAD for pictures
  and the hand-off SPEF, OpenSTA for the port timing comparison and KLayout
  for the GDS merge
- Z3 (`z3`), the SAT solver with which the ECO's patch script proves each
  net it reuses, and `patch`, which applies the patches of `eco/` and
  `pwr/`
