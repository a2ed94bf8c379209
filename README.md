# Haro-FCM

Haro-FCM is the per-pin fail capture and pattern-compare block of a 16-pin
tester pin-electronics chip, built as one flat hard block in IHP SG13G2. It
sequences test vectors out of a 1,024-vector loop buffer, drives one vector
a cycle to the 16 pin formatters, compares what their comparators return
under mask, and logs the fails as count-plus-address records and as a
1,024-bucket bitmap with a fail counter per pin. It runs at 115 MHz at the
slow corner, with about 30,000 standard cells and seven SRAM macros.

![Haro-FCM layout](doc/layout.png)

The design is described in `doc/`: "Haro-FCM interface" (ports, formats,
registers, timing and resets), "Haro-FCM specification" (units, pipeline,
floorplan and budgets), "Haro-FCM design review" and "Haro-FCM integration
notes". Runs are listed in "Haro-FCM runs" under `runs/`.

## Targets and results

No run has measured any of these yet. Each figure will name the run and
commit that made it.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| `clk_vec` setup slack at 8.70 ns, slow corner, every mode | ≥ 0 ns | not measured yet | | |
| hold slack, fast corner, every mode | ≥ 0 ns | not measured yet | | |
| `clk_cfg` setup slack at 20 ns | ≥ 0 ns | not measured yet | | |
| `clk_vec` insertion delay | ≤ 2.7 ns | not measured yet | | |
| `clk_vec` skew | ≤ 0.6 ns | not measured yet | | |
| utilization on the outline fixed at RTL freeze | 56% | not measured yet | | |
| static IR drop on each rail | ≤ 3% | not measured yet | | |
| manufacturability rule violations (trunks, padding, reserved tracks) | 0, 0, 0 | not measured yet | | |
| DRC and LVS on the GDS | clean | not measured yet | | |
| synthesized cells | about 30,000, at most 90,000 | not measured yet | | |
| vectors, compares, records and bitmap updates per cycle | 1 each | not measured yet | | |
| cycles from a sampled pin state to the taken branch at `pch_` | ≤ 7 | not measured yet | | |

## Status

Closed: the interface and the specification, and the design review, whose
fourteen findings are each fixed in the specification or answered there.

Open: every target above. The design is not signed off.

## Building and testing

`make ci` runs what continuous integration runs: the testbench through the
sign-off command, synthesis, the flow through global placement, the
equivalence check of the placed netlist, the early sign-off checks and the
floorplan check. `make signoff` rebuilds from a clean checkout to GDS and
runs the whole sign-off, outside CI.

Required tools:

- `signoff`, the installed sign-off command, configured in `signoff/`
- the synthesis, layout, simulation and equivalence tools, whose versions
  and use by step are listed in [tools/README.rst](tools/README.rst)
- the IHP SG13G2 PDK in `$PDK_ROOT` and the OpenROAD flow platform in
  `$FLOW_HOME`, used where they are installed.
