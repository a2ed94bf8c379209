# Haro-FCM

Haro-FCM is the per-pin fail capture and pattern-compare block of a 16-pin
tester pin-electronics chip, built as one flat hard block in IHP SG13G2. It
sequences test vectors out of a 1,024-vector loop buffer, drives one vector
a cycle to the 16 pin formatters, compares what their comparators return
under mask, and logs the fails as count-plus-address records and as a
1,024-bucket bitmap with a fail counter per pin. It runs at 115 MHz at the
slow corner, with about 30,000 standard cells and seven SRAM macros.

![Haro-FCM routed layout](doc/layout.png)

The picture is the routed layout of run sign-6 (commit 9cfcea4), drawn by
`scripts/layout_image.tcl` from the final DEF at 800 pixels and reduced to
256 colours.

The design is described in `doc/`: "Haro-FCM interface" (ports, formats,
registers, timing and resets), "Haro-FCM specification" (units, pipeline,
floorplan and budgets), "Haro-FCM design review" and "Haro-FCM integration
notes". Runs are listed in "Haro-FCM runs" under `runs/`.

## Targets and results

Every figure comes from run sign-6, a `make signoff` from a clean checkout
of commit 9cfcea4 (record in `runs/signoff-review.rst`, figures in
`runs/signoff.csv`), unless the row says otherwise. Later commits change
only documents and records.

| target | specification | measured |
|---|---|---|
| setup slack at 8.70 ns, slow corner, `func` | ≥ 0 ns | 0.673 ns |
| setup slack, `shift` at 40 ns, slow corner | ≥ 0 ns | 6.103 ns |
| hold slack, fast corner, every mode | ≥ 0 ns | 0.069 ns |
| `clk_vec` insertion delay, slow / fast | ≤ 2.7 ns | 1.709 / 0.712 ns (own script) |
| `clk_vec` skew, slow / fast | ≤ 0.6 ns | 0.233 / 0.082 ns (own script) |
| utilization, scan-netlist cells and macros over the core | 56% at freeze | 55.2% on the 1,968.00 x 1,311.66 um core fixed at freeze (56.6% at freeze) |
| static IR drop on each rail | ≤ 3% | 0.127% (1.52 mV) |
| manufacturability rules (trunks, padding, reserved tracks) | 0, 0, 0 | 0, 0, 0 |
| DRC (main and extra rules) and LVS | clean | clean |
| logic cells | about 30,000, at most 90,000 | 28,248 (29,240 with buffers and ties) |
| vectors, compares, records and bitmap updates per cycle | 1 each | 1.000 each (`+test=workload`) |
| cycles from a sampled pin state to the taken branch at `pch_` | ≤ 7 | 6, or 4 for a one-vector body (`+test=match_latency`) |
| lines and branches covered | 90% | 99.4%, 99.1% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 |

## Status

Signed off: run sign-6 gave SIGNOFF PASS, and every own check of
`make signoff` passed (scan shift through all eight chains, the four-state
reset check, clock insertion and skew, the rule counts, the floorplan and
scan check). The RTL was frozen at commit 94f257a with the outline. A
second review of the architecture then changed the match decision, the
compactor and the bitmap's register reads, on the same outline (see
"Haro-FCM design review, Second review" and "Haro-FCM specification, RTL
freeze"). After run sign-6 the RTL gained the status bit `ISSUE_GAP`, and
the layout and sign-off have not been rerun on it.

Open, and listed with their reasons in "Haro-FCM specification" and the
run records:

- Loop ends that outrun the stack memory's one read a cycle, such as four
  or more vectors in a row that each end two loops with loops waiting in
  the memory, cost one cycle without a vector at `pch_` each, which sets
  `STATUS.ISSUE_GAP` ("Haro-FCM interface, Sequencing field").
- A loop that ends on the last vector streamed so far stays open until
  the next vector arrives, so `IDLE` stays 0 and a `CLEAR` waits until
  then ("Haro-FCM interface, Registers").
- One control mutant survives: the low half of pin 8's fail counter held
  as full, which only a run with over 16.7 million fails on the pin shows.
- Jumps and calls to another loop-buffer index are not built. The rule
  that they would need is in "Haro-FCM specification, Verification".
- The loop-buffer read registers of `u_lbuf1` sit south of the macro while
  its pins face north, so its DOUT bits detour round the strip, and the
  placement is sensitive to small changes ahead of its repair
  (`runs/signoff-review.rst`). Timing meets with 0.67 ns to spare, and
  the placement was left as it is.

## Building and testing

`make ci` runs what continuous integration runs: the testbench with
coverage and mutants through the sign-off command, synthesis, the flow
through placement, the equivalence check of the placed netlist, the early
sign-off checks and the floorplan and scan check. `make signoff` rebuilds
from a clean checkout to GDS and the hand-off views (LEF, Liberty per
corner, netlist, SPEF, SDC) and runs the whole sign-off and the project's
own checks, outside CI.

Required tools:

- `signoff`, the installed sign-off command, configured in `signoff/`
- the synthesis, layout, simulation and equivalence tools, whose versions
  and use by step are listed in [tools/README.rst](tools/README.rst)
- the IHP SG13G2 PDK in `$PDK_ROOT` and the OpenROAD flow platform in
  `$FLOW_HOME`, used where they are installed, with OpenROAD and KLayout
  for pictures and the GDS merge
