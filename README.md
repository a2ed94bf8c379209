# Haro-FCM

Haro-FCM is the per-pin fail capture and pattern-compare block of a 16-pin
tester pin-electronics chip, built as one flat hard block in IHP SG13G2. It
sequences test vectors out of a 1,024-vector loop buffer, drives one vector
a cycle to the 16 pin formatters, compares what their comparators return
under mask, and logs the fails as count-plus-address records and as a
1,024-bucket bitmap with a fail counter per pin. It runs at 115 MHz at the
slow corner, with about 30,000 standard cells and seven SRAM macros.

![Haro-FCM routed layout](doc/layout.png)

The picture is the routed layout of release 1.1, drawn by
`scripts/layout_image.tcl` from the final DEF of run sign-11, which is byte
for byte that of run sign-12 (commit cf4299b), then scaled to 800 pixels
and reduced to 256 colours.

The design is described in `doc/`: "Haro-FCM interface" (ports, formats,
registers, timing and resets), "Haro-FCM specification" (units, pipeline,
floorplan and budgets), "Haro-FCM design review" and "Haro-FCM integration
notes". Runs are listed in "Haro-FCM runs" under `runs/`.

## Targets and results

Every figure comes from run sign-12, a `make signoff` from a clean checkout
of commit cf4299b, release 1.1 (record in `runs/release-1.1.rst`, figures
in `runs/signoff.csv` from run record-1 on the same layout), unless the row
says otherwise. Later commits change only documents and records.

| target | specification | measured |
|---|---|---|
| setup slack at 8.70 ns, slow corner, `func` | ≥ 0 ns | 1.242 ns |
| setup slack, `shift` at 40 ns, slow corner | ≥ 0 ns | 6.781 ns |
| hold slack, fast corner, every mode | ≥ 0 ns | 0.085 ns |
| `clk_vec` insertion delay, slow / fast | ≤ 2.7 ns | 1.649 / 0.723 ns (own script) |
| `clk_vec` skew, slow / fast | ≤ 0.6 ns | 0.235 / 0.140 ns (own script) |
| port registers at their ports, slices in their columns | limits of "Haro-FCM specification, Port registers and pin slices" | median `pch_` port 25 um from its register, every slice register in its column (own script) |
| spread over the 16 pins in the slow Liberty view | none given | clock-to-output 0.257 ns, input setup 0.093 ns, hold 0.105 ns |
| outline | die 1,988.16 x 1,334.34 um, fixed at freeze | as fixed (locked goals on die area and width pass) |
| utilization, scan-netlist cells and macros over the core | 56% at freeze | 55.2% on the 1,968.00 x 1,311.66 um core |
| static IR drop on each rail | ≤ 3% | 0.148% (1.77 mV) |
| manufacturability rules (trunks, padding, reserved tracks) | 0, 0, 0 | 0, 0, 0 |
| DRC (main and extra rules) and LVS | clean | clean |
| logic cells | about 30,000, at most 90,000 | 27,924 (28,880 with buffers and ties) |
| vectors, compares, records and bitmap updates per cycle | 1 each | 1.000 each (`+test=workload`) |
| cycles from a sampled pin state to the taken branch at `pch_` | ≤ 7 | 6, or 4 for a one-vector body (`+test=match_latency`) |
| lines and branches covered | 90% | 99.4%, 99.1% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 |

## Status

Signed off: run sign-12 gave SIGNOFF PASS with the locked outline goals,
and every own check of `make signoff` passed (scan shift through all eight
chains, the four-state reset check, the fail counters taken to the top,
clock insertion and skew, the rule counts, the floorplan and scan check,
the port and slice placement check, the check for SRAM connections across
a macro, and the LEF abstract and port-timing checks of the hand-off
views). The RTL was frozen at commit 94f257a with the outline;
the changes since then, each with its reason, are listed in "Haro-FCM
specification, RTL freeze".

Closed in release 1.1 (see "Haro-FCM design review, Ports and pin
slices"):

- Every register on a port path sits at its pin, and each pin slice in its
  own 123 um column of the south band, in pin order. A new check, run in
  CI and in `make signoff`, measures both against limits derived in the
  specification.
- The constant record bits each have a tie cell beside their pin.
- `make signoff` and `make handoff` change no tracked file, so the hand-off
  manifest names a clean commit.
- The test `counter_top` takes every fail counter to the top and catches
  control mutant 105, as a step of `make signoff`.

Closed since run sign-6 (see "Haro-FCM design review, Closure on the fixed
outline"):

- The loop-buffer corner now holds its read stage in a 200 um channel, and
  no loop-buffer or stack SRAM connection crosses a macro (64 did).
- Legalization after the last placement repair changes setup by 0.004 ns,
  and global routing leaves no edge short of real tracks.
- The reset ports' buffers are kept out of repair at placement, and that
  variant reaches global route with 1.101 ns of setup slack.
- 2,200 pF of decap goes in before the detailed route, with DRC clean.
- The clock-gate cell that the kit marks `dont_use` is documented with its
  gating slack.
- A cycle without a vector at `pch_` from the loop stack memory sets the
  sticky `STATUS.ISSUE_GAP`, and the pattern rule is exact.

Open, and listed with their reasons in "Haro-FCM specification", "Haro-FCM
design review" and the run records:

- Loop ends that outrun the stack memory's one read a cycle still leave a
  cycle without a vector at `pch_` (design review F1). The requirements
  put the loop stack in one 64x64 SRAM, so the gap is a pattern rule
  ("Haro-FCM interface, Sequencing field") rather than removed.
- A loop that ends on the last vector streamed so far stays open until
  the next vector arrives, so `IDLE` stays 0 and a `CLEAR` waits until
  then ("Haro-FCM interface, Registers").
- One control mutant survives in sign-off's count: the low half of pin 8's
  fail counter held as full, which only a run with over 16.7 million fails
  on the pin shows. `make counter-top` catches it in about four minutes,
  too long for the sign-off bench's 40 s, and a backdoor preset is refused
  by sign-off's design check (`runs/mutant-105.rst`).
- The worst setup path is now the record buffer's read into its DOUT
  registers, 1.242 ns at slow against 1.394 ns in release 1.0. The clock
  tree is 0.16 ns deeper, and the SRAM clock pins no longer arrive ahead of
  the registers (`runs/ports-and-slices.rst`).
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

## Release 1.1

Release 1.1 is commit cf4299b (tag v1.1), a layout revision of release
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
coverage and mutants through the sign-off command, synthesis, the flow
through placement, the equivalence check of the placed netlist, the early
sign-off checks, and the floorplan, scan and port placement checks. `make signoff` rebuilds
from a clean checkout to GDS and the hand-off views (LEF, Liberty per
corner, netlist, SPEF, SDC) and runs the whole sign-off and the project's
own checks, outside CI. `make handoff` then gathers the routed database,
GDS, LEF, Liberty, netlist, SPEF at each RC corner, SDC of each mode, the
rule script and this layout's rule counts into `build/handoff/`, with a
manifest of sizes, sha256 and the commit ("Haro-FCM integration notes, How
the views were made").

Required tools:

- `signoff`, the installed sign-off command, configured in `signoff/`
- the synthesis, layout, simulation and equivalence tools, whose versions
  and use by step are listed in [tools/README.rst](tools/README.rst)
- the IHP SG13G2 PDK in `$PDK_ROOT` and the OpenROAD flow platform in
  `$FLOW_HOME`, used where they are installed, with OpenROAD for pictures
  and the hand-off SPEF, OpenSTA for the port timing comparison and KLayout
  for the GDS merge
