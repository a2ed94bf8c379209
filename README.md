# Haro-FCM

Haro-FCM is the per-pin fail capture and pattern-compare block of a 16-pin
tester pin-electronics chip, built as one flat hard block in IHP SG13G2. It
sequences test vectors out of a 1,024-vector loop buffer, drives one vector
a cycle to the 16 pin formatters, compares what their comparators return
under mask, and logs the fails as count-plus-address records and as a
1,024-bucket bitmap with a fail counter per pin. It runs at 115 MHz at the
slow corner, with about 30,000 standard cells and seven SRAM macros.

![Haro-FCM routed layout](doc/layout.png)

The picture is the routed layout of run signoff-final (commit 0032220),
drawn by `scripts/layout_image.tcl` from the final DEF.

The design is described in `doc/`: "Haro-FCM interface" (ports, formats,
registers, timing and resets), "Haro-FCM specification" (units, pipeline,
floorplan and budgets), "Haro-FCM design review" and "Haro-FCM integration
notes". Runs are listed in "Haro-FCM runs" under `runs/`.

## Targets and results

Every figure comes from run signoff-final, a `make signoff` from a clean
checkout of commit 0032220 (record in `runs/signoff-final.rst`, figures in
`runs/signoff.csv`), unless the row says otherwise.

| target | specification | measured |
|---|---|---|
| setup slack at 8.70 ns, slow corner, `func` | ≥ 0 ns | 0.644 ns |
| setup slack, `shift` at 40 ns, slow corner | ≥ 0 ns | 6.095 ns |
| hold slack, fast corner, every mode | ≥ 0 ns | 0.085 ns |
| `clk_vec` insertion delay, slow / fast | ≤ 2.7 ns | 1.602 / 0.707 ns (own script) |
| `clk_vec` skew, slow / fast | ≤ 0.6 ns | 0.199 / 0.140 ns (own script) |
| utilization, scan-netlist cells and macros over the core | 56% | 56.6% on the 1,968.00 x 1,311.66 um core |
| static IR drop on each rail | ≤ 3% | 0.111% (1.33 mV) |
| manufacturability rules (trunks, padding, reserved tracks) | 0, 0, 0 | 0, 0, 0 |
| DRC (main and extra rules) and LVS | clean | clean |
| logic cells | about 30,000, at most 90,000 | 29,807 (31,005 with buffers and ties) |
| vectors, compares, records and bitmap updates per cycle | 1 each | 1.000 each (`+test=workload`) |
| cycles from a sampled pin state to the taken branch at `pch_` | ≤ 7 | 5, or 3 for a one-vector body (`+test=match_latency`) |
| lines and branches covered | 90% | 99.3%, 99.3% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 |

## Status

Signed off: run signoff-final gave SIGNOFF PASS, and every own check of
`make signoff` passed (scan shift through all eight chains, the four-state
reset check, clock insertion and skew, the rule counts, the floorplan and
scan check). The RTL is frozen at commit 94f257a, and the outline was fixed
at freeze (see "Haro-FCM specification, Floorplan" and "RTL freeze").

Open, and listed with their reasons in "Haro-FCM specification" and the
run records:

- Four or more vectors in a row that each end two loops, with loops
  waiting in the stack memory, cost one cycle without a vector at `pch_`.
- Three control mutants survive: two in the high halves of the 24-bit fail
  counters, which no short run reaches, and one in pin 15's slot epoch,
  which random runs show no effect of but no proof covers.
- A `CLEAR` written while a loop body is still arriving on the stream holds
  the stream and waits for reset ("Haro-FCM interface, Registers").
- The loop-buffer read registers of `u_lbuf1` sit south of the macro while
  its pins face north, so its DOUT bits detour round the strip. Timing
  meets with 0.64 ns to spare, and the placement was left as it is.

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
