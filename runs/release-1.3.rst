Release 1.3
===========

Release 1.3 is commit 75d022c. It is release 1.2's function with its
registers' clocks gated, built again from synthesis on release 1.2's
outline, pins, pin order and constraints, so that it drops into the chip
top in release 1.2's place. How the gates were chosen, reviewed and laid
out is in ``runs/clock-gating.rst``.

The release runs were made in a clean clone of commit 75d022c, with the
locked limits beside it, and four threads (eight for sign-off and the
detailed route):

- run sign-20 and sign-21: ``make signoff`` (76 minutes, exit 0). It
  rebuilt release 1.1's layout and release 1.2's ECO on it, signed release
  1.2 off with ``signoff/haro_fcm_eco1.toml`` (sign-20), built release 1.3
  from synthesis and signed it off with ``signoff/haro_fcm_pwr.toml``
  (sign-21), and ran every own check on both layouts;
- run release-4: ``signoff run signoff/haro_fcm_pwr.toml --release``
  (16 minutes, exit 0);
- run handoff-6: ``make handoff RELEASE=1.3`` (5 seconds on the views
  that make signoff had built, exit 0), after which ``git status`` listed no
  changed file.

A first clean run from commit f0e3ffe (runs sign-18 and sign-19) also gave
SIGNOFF PASS for both releases with every listed own check passing, but
its loop over the releases took the own checks of the release it was
started with, so release 1.3's spare cell count did not run. Commit 75d022c
asks each release for its list, and the release run of f0e3ffe was
stopped. The layouts of both runs are the same byte for byte.

Results
-------

Every step of ``make signoff`` passed for both releases
(``build/project_checks/steps.txt``)::

    PASS 1.2 release-layout ... PASS 1.2 release-eq        (12 steps)
    PASS 1.3 release-layout ... PASS 1.3 spare-cells       (13 steps)

The two sign-off runs ended::

    SIGNOFF PASS haro_fcm_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS haro_fcm_pwr: 31 passed; not applicable: rebuilt, levels, faults

Release 1.2's final DEF from sign-20 is byte for byte that of sign-16, and
release 1.3's that of sign-17 in the work area, whose figures are release
1.3's row in ``runs/signoff.csv``; sign-21 passed its record check against
it. Release 1.3's ``[frozen]`` check found no change in the ports, pins,
pin order, outline and the grid's top layers against release 1.2's final
layout, and both goals held (27.8 mW against at most 33.0, 1.134 ns of
setup slack against at least 0.521). Its bench ran the locked 12 runs on
the gated RTL and on both netlists, from three random starts and from all
ones, with 99.1% of lines (871 of 879) and 94.4% of branches (351 of 372)
covered, and caught 28 of 30 mutants and 18 of 20 in control logic
(survivors 19, 33, 104 and 109, "Haro-FCM design review, Review of the
clock-gating plan"). Sign-off's ``rtl`` check proved the routed netlist
equal to the gated RTL, and ``equiv`` to its synthesis. The own checks on
release 1.3's layout gave:

- scan shift through all eight chains (3,000 bits each), after failing on
  a copy with a clock gate's test enable tied low;
- ``clk_vec`` insertion 1.770 ns at slow and 0.764 ns at fast, skew 0.205
  and 0.122 ns, over all 6,083 registers of ``clk_vec``, the gated ones
  included;
- rule counts 0, 0, 0; every port and slice register within its limit; no
  SRAM connection across a macro; 288 spare cells and 96 tie cells in 24
  clusters;
- the LEF abstract and port-timing checks of the hand-off views passing,
  with the port-timing listing of ``runs/clock-gating.rst``;
- the routed netlist equal to release 1.3's RTL (``make eq``) and to
  release 1.2's RTL with the new gates read as enables (``make pwr-eq12``);
- ``counter_top`` passing in 393 s.

The release run ended ``SIGNOFF PASS haro_fcm_pwr: 31 passed; not
applicable: rebuilt, levels, faults`` with nothing pending, and the
hand-off manifest reads::

    commit 75d022cc0dfe6a3ddd4b72e6ba708ce5376ae06e clean

Against release 1.2's hand-off views, the LEF abstract has the same size,
pins, pin shapes and obstructions, and differs only in the pins' antenna
figures. Both SDC views hold the same constraints and differ only in the
register whose clock pin the port budgets are counted from. The Liberty
views, the netlist, the SPEF of each RC corner, the GDS, the DEF and the
database are new, and "Haro-FCM integration notes" gives what changed at
the ports.

Before and after
----------------

Release 1.2's figures are those of sign-20 and release 1.3's those of
sign-21, both from the clean clone, made by ``scripts/release_compare.py``.
The setup and hold rows are sign-off's, over all paths of each mode at each
corner. The power rows are sign-off's, on the same workload at the typical
corner. The cell rows count the routed netlist by instance name
(``scripts/cell_census.py``): repair buffers of all kinds include the
fan-out, slew and remapped cells, and the spare row counts the 288 spares
with their 96 tie cells.

================================================ ============================== ==============================
figure                                           1.2 (sign-20)                  1.3 (sign-21)
================================================ ============================== ==============================
setup slack, func, slow (ns)                     0.521                          1.134
setup slack, func, typical (ns)                  2.503                          2.480
setup slack, func, fast (ns)                     3.070                          3.057
setup slack, shift, slow (ns)                    6.771                          6.640
setup slack, shift, typical (ns)                 8.007                          7.855
setup slack, shift, fast (ns)                    8.680                          8.543
hold slack, func, slow (ns)                      0.254                          0.284
hold slack, func, typical (ns)                   0.153                          0.156
hold slack, func, fast (ns)                      0.085                          0.080
hold slack, shift, slow (ns)                     0.254                          0.284
hold slack, shift, typical (ns)                  0.153                          0.156
hold slack, shift, fast (ns)                     0.085                          0.080
worst pch\_ setup slack, slow (ns)               4.144                          4.051
worst pch\_ hold slack, fast (ns)                0.124                          0.130
clock to output over the 16 pins, slow view (ns) 0.257 (2.096 to 2.353)         0.249 (2.315 to 2.563)
input setup over the 16 pins, slow view (ns)     0.093 (-0.375 to -0.281)       0.079 (-0.505 to -0.425)
input hold over the 16 pins, slow view (ns)      0.105 (0.628 to 0.733)         0.092 (0.786 to 0.879)
clock to output over the 16 pins, fast view (ns) 0.084 (0.880 to 0.964)         0.091 (0.970 to 1.061)
input setup over the 16 pins, fast view (ns)     0.047 (-0.170 to -0.123)       0.037 (-0.229 to -0.191)
input hold over the 16 pins, fast view (ns)      0.048 (0.265 to 0.313)         0.044 (0.340 to 0.384)
clock gates                                      51                             127
registers behind a gate                          1,784 of 6,154 (29%)           4,559 of 6,154 (74%)
clock tree buffers                               1,864                          1,686
clk_vec insertion / skew, slow, own check (ns)   1.675 / 0.261 (6083 registers) 1.770 / 0.205 (6083 registers)
clk_vec insertion / skew, fast, own check (ns)   0.736 / 0.151 (6083 registers) 0.764 / 0.122 (6083 registers)
hold buffers                                     625                            866
repair buffers, all kinds                        4,277                          4,490
spare cells and their ties                       0                              384
wire length (mm)                                 2504.9                         2495.0
logic cells                                      28,098                         29,855
placed cells                                     37,048                         39,532
repair buffers (rebuffer)                        3,464                          3,617
power (mW)                                       41.5                           27.8
clock power (mW)                                 9.90                           6.75
sequential power (mW)                            23.25                          12.47
combinational power (mW)                         2.81                           3.09
macro power (mW)                                 5.50                           5.50
leakage power (mW)                               0.061                          0.062
workload energy (nJ)                             3,584                          2,404
IR drop (%)                                      0.148                          0.135
rule counts (trunks/padding/tracks)              0/0/0                          0/0/0
DRC violations                                   0                              0
LVS                                              pass                           pass
verdict                                          PASS                           PASS
cells added                                      425                            10,873
cells removed                                    153                            8,388
cells resized                                    0                              17,876
cells moved                                      0                              28,093
nets rerouted                                    1,025                          43,597
================================================ ============================== ==============================

The gates took 13.7 mW off the workload's power, 33%. Registers gave most
of it (23.25 to 12.47 mW) and the clock tree most of the rest (9.90 to
6.75 mW), since 1,157 of the tree's buffers now sit below a gate. The
enable logic and the extra hold buffers cost 0.28 mW of other logic. The
SRAMs take the same 5.50 mW. Setup slack is 1.134 ns, against the
0.521 ns that release 1.2's ECO had left, because the design was placed
again from synthesis. Hold buffers grew from 625 to 866, mostly on paths
into the gated branches, whose clock now arrives later.

.. image:: ../doc/layout.png
   :alt: release 1.3's routed layout, from run sign-17's final DEF

Not run or not met
------------------

- The locked testbench has no test for the four surviving mutants, and
  none could be added in this release.
- The tags of earlier releases are local to the work area; the README
  names each release's commit.
