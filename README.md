# Haro-FCM

Haro-FCM is the per-pin fail capture and pattern-compare block of a 16-pin
tester pin-electronics chip, built as one flat hard block in IHP SG13G2. It
sequences test vectors out of a 1,024-vector loop buffer, drives one vector
a cycle to the 16 pin formatters, compares what their comparators return
under mask, and logs the fails as count-plus-address records and as a
1,024-bucket bitmap with a fail counter per pin. It runs at 115 MHz at the
slow corner, with about 30,000 standard cells and seven SRAM macros.

![Haro-FCM routed layout](doc/layout.png)

The picture is the routed layout of release 1.2, drawn by
`scripts/layout_image.tcl` from the final DEF of run sign-14 (commit
b666f73), which is byte for byte that of run sign-16 (commit a838076), then
scaled to 800 pixels and reduced to 256 colours. The functional ECO of
release 1.2 changed too few cells to tell it from release 1.1's at this
size.

The design is described in `doc/`: "Haro-FCM interface" (ports, formats,
registers, timing and resets), "Haro-FCM specification" (units, pipeline,
floorplan and budgets), "Haro-FCM design review" and "Haro-FCM integration
notes". Runs are listed in "Haro-FCM runs" under `runs/`.

## Targets and results

Every figure comes from run sign-16, the release 1.2 half of a `make
signoff` from a clean checkout of commit a838076 (record in
`runs/release-1.2.rst`, figures in `runs/signoff.csv` from run sign-14 on
the same layout), unless the row says otherwise. Release 1.2 is a
functional ECO on release 1.1's routed database; the figures of release
1.1, rebuilt and signed off in the same run (sign-15), are in its section
below and in the record.

| target | specification | measured |
|---|---|---|
| setup slack at 8.70 ns, slow corner, `func` | ≥ 0 ns | 0.521 ns |
| setup slack, `shift` at 40 ns, slow corner | ≥ 0 ns | 6.771 ns |
| hold slack, fast corner, every mode | ≥ 0 ns | 0.085 ns |
| `clk_vec` insertion delay, slow / fast | ≤ 2.7 ns | 1.675 / 0.736 ns (own script) |
| `clk_vec` skew, slow / fast | ≤ 0.6 ns | 0.261 / 0.151 ns (own script) |
| port registers at their ports, slices in their columns | limits of "Haro-FCM specification, Port registers and pin slices" | median `pch_` port 25 um from its register, every slice register in its column (own script) |
| spread over the 16 pins in the slow Liberty view | none given | clock-to-output 0.257 ns, input setup 0.093 ns, hold 0.105 ns |
| outline | die 1,988.16 x 1,334.34 um, fixed at freeze | as fixed, pins and pin order unchanged from release 1.1 (frozen check) |
| utilization, scan-netlist cells and macros over the core | 56% at freeze | 55.2% on the 1,968.00 x 1,311.66 um core |
| static IR drop on each rail | ≤ 3% | 0.148% (1.77 mV) |
| manufacturability rules (trunks, padding, reserved tracks) | 0, 0, 0 | 0, 0, 0 |
| DRC (main and extra rules) and LVS | clean | clean |
| logic cells | about 30,000, at most 90,000 | 28,098 in the patched RTL's netlist (29,084 with buffers and ties) |
| size of the ECO (own goals) | 450 added, 170 removed, 0 moved, 1,100 nets rerouted | 425, 153, 0 and 1,025 |
| vectors, compares, records and bitmap updates per cycle | 1 each | 1.000 each (`+test=workload`) |
| cycles from a sampled pin state to the taken branch at `pch_` | ≤ 7 | 6, or 4 for a one-vector body (`+test=match_latency`) |
| `IDLE` after a pattern's last vector at `pch_` | none given | in the idle cycle of "Haro-FCM interface, Registers", with no further vector (`+test=pattern_end`) |
| lines and branches covered | 90% | 99.4%, 99.1% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 |

## Status

Signed off: in one `make signoff` from a clean checkout of commit a838076,
release 1.1 (run sign-15) and release 1.2 (run sign-16) each gave SIGNOFF
PASS, and every own check passed on both layouts (scan shift through all
eight chains, the four-state reset check, the fail counters taken to the
top, clock insertion and skew, the rule counts, the floorplan and scan
check, the port and slice placement check, the check for SRAM connections
across a macro, the LEF abstract and port-timing checks of the hand-off
views, and the equivalence of each release's netlist with its RTL). The
RTL was frozen at commit 94f257a with the outline; release 1.2's change is
the patch `eco/fcm_seq.patch`, applied by make to a copy.

Closed in release 1.2 (see "Haro-FCM interface, End of a pattern" and
"Haro-FCM design review, Review of the end-of-pattern rule"):

- A loop that ends on the last vector streamed so far closes without a
  further vector, so a pattern that ends on a loop end reaches `IDLE`, and
  a waiting `CLEAR` runs, in the idle cycle that the interface gives.
- The change was made as a functional ECO on release 1.1's routed
  database: 425 cells added, 153 removed, none moved, pins and outline
  unchanged, proved equal to the patched RTL by the equivalence tool and by
  sign-off's `equiv` and `rtl` (`runs/functional-eco.rst`).
- The own checks of the floorplan, port placement and LEF abstract run in
  the layout tool; the hand-off SPEF and the port-timing comparison stay in
  OpenROAD and OpenSTA, for the reasons in [tools/README.rst](tools/README.rst).

Open, and listed with their reasons in "Haro-FCM specification", "Haro-FCM
design review" and the run records:

- Setup slack at slow fell from 1.242 ns in release 1.1 to 0.521 ns. The
  worst paths now end at the sequencer's fetch index and expected address,
  where the close's new logic sits behind release 1.1's decision logic and
  drives wires to registers placed for release 1.1 (`runs/functional-eco.rst`).
- The ECO added 112 mm of wire (2,393 to 2,505 mm), because every net that
  the change touched, and the nets the router moved round them, were
  routed again from fresh global routes.
- Control mutant 101 survives in release 1.2's count: the stream term of
  `push_leaves` in `fcm_seq` held at 0. By our reading of the RTL, since the
  close that term decides only whether a loop level spills to the stack
  memory, which could move a later wait for that memory by a cycle; this
  was not shown by a run, and no test catches the mutant yet. Control mutant 106 (pin 8's counter, 105 in release 1.1) survives in
  sign-off's count as before and is caught by `make counter-top`
  (`runs/mutant-105.rst`).
- "Haro-FCM interface, End of a pattern" leaves open the number of cycles
  without a vector before an outer loop runs again where four to 30 loops
  end on a pattern's last vector, and whether a vector behind a repeated
  last vector waits one or two cycles. Design review findings E8, E11 and
  E13 have no directed test.
- Loop ends that outrun the stack memory's one read a cycle still leave a
  cycle without a vector at `pch_` (design review F1). The requirements
  put the loop stack in one 64x64 SRAM, so the gap is a pattern rule
  ("Haro-FCM interface, Sequencing field") rather than removed.
- `frec_ready` reaches the record buffer's level counter 1.66 mm into the
  die, and `fcm_vec_in`'s queue lies 174 um below the north edge. Both
  have slack ("Haro-FCM specification, Port registers and pin slices").
- Jumps and calls to another loop-buffer index are not built. The rule
  that they would need is in "Haro-FCM specification, Verification".
- The placer ignores placement blockages, so the halo blockages change
  nothing at global placement, and 19 scan-chain links crossed a macro in
  run route-14, not counted again since (`runs/loop-buffer-corner.rst`).
- The Liberty view asks 42 ps (slow) and 20 ps (fast) more hold on
  `vec_valid` than the routed netlist, a difference of the timers, listed
  in the port-timing check (`runs/ports-and-slices.rst`).
- The kit gives no reason for marking the clock-gate cell `dont_use`, and
  its timing tables were not checked against a transistor-level
  simulation ("Haro-FCM specification, Clock gates").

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
coverage and mutants through the sign-off command, on release 1.1's RTL and
on release 1.2's patched RTL and testbench (`make bench-eco1`), synthesis,
the flow through placement, the equivalence check of the placed netlist,
the early sign-off checks, and the floorplan, scan and port placement
checks. `make signoff` rebuilds from a clean checkout to GDS and the
hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC), first release
1.1 and then release 1.2's ECO on its routed database, and runs the whole
sign-off and the project's own checks on both, outside CI;
`build/project_checks/steps.txt` lists each step of each release. `make
handoff` then gathers the routed database, GDS, LEF, Liberty, netlist,
SPEF at each RC corner, SDC of each mode, the rule script and this layout's
rule counts into `build/handoff/`, with a manifest of sizes, sha256 and the
commit ("Haro-FCM integration notes, How the views were made"); `make
handoff RELEASE=1.2` does the same for release 1.2 into
`build/eco1/handoff/`.

Required tools:

- `signoff`, the installed sign-off command, configured in `signoff/`
- the synthesis, layout, simulation and equivalence tools, whose versions
  and use by step are listed in [tools/README.rst](tools/README.rst)
- the IHP SG13G2 PDK in `$PDK_ROOT` and the OpenROAD flow platform in
  `$FLOW_HOME`, used where they are installed, with OpenROAD for pictures
  and the hand-off SPEF, OpenSTA for the port timing comparison and KLayout
  for the GDS merge
- Z3 (`z3`), the SAT solver with which the ECO's patch script proves each
  net it reuses, and `patch`, which applies the patches of `eco/`
