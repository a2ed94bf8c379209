Release 1.5
===========

Release 1.5 is commit 3a92e0c, the 133 MHz grade of release 1.4: the same
RTL and testbench with ``clk_vec`` at 7.50 ns, laid out again from
synthesis on release 1.4's outline, pins, pin order, macro places and
floorplan. The plan is in "Haro-FCM specification, 133 MHz grade", its
review in "Haro-FCM design review, Review of the 133 MHz grade", and the
runs that led to it in ``runs/speed-grade.rst``.

The release runs were made in a clean clone of commit 3a92e0c, with the
locked limits beside it, and four threads for the flow (eight for
sign-off):

- runs sign-24 and sign-25: ``make signoff`` (85 minutes, exit 0). It ran
  the benches of releases 1.1 and 1.2, rebuilt release 1.3 from synthesis
  and release 1.4's ECO on it, signed release 1.4 off with
  ``signoff/haro_fcm_ver.toml`` (sign-24), built release 1.5 from
  synthesis and signed it off with ``signoff/haro_fcm_133.toml``
  (sign-25), and ran every own check on both layouts;
- run release-6: ``signoff run signoff/haro_fcm_133.toml --release`` (16
  minutes on six jobs, started beside ``make signoff`` once release 1.5's
  layout was built, exit 0);
- run handoff-8: ``make handoff RELEASE=1.5`` (on the views that make
  signoff had built, exit 0), after which ``git status`` listed no changed
  file;
- CI (``.ci/run``) in a second clean clone of the same commit, with an
  empty ``HOME``, beside ``make signoff``: 9 steps passed, none failed, in
  617 s (10.3 minutes), against 23 minutes for release 1.4's CI. A clean
  clone of the record commit aa90b09, with nothing beside it, passed the
  same 9 steps in 611 s.

Results
-------

Every step of ``make signoff`` passed (``build/project_checks/steps.txt``)::

    PASS 1.1 bench
    PASS 1.2 bench
    PASS 1.4 release-layout ... PASS 1.4 ver-netlist-test   (15 steps)
    PASS 1.5 release-layout ... PASS 1.5 gates-kept         (13 steps)

The two sign-off runs and the release run ended::

    SIGNOFF PASS haro_fcm_ver: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS haro_fcm_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS haro_fcm_133: 31 passed; not applicable: rebuilt, levels, faults

with nothing pending, and the hand-off manifest read::

    handoff_manifest: 18 files from commit 3a92e0c53920 (clean) in build/grade/handoff/MANIFEST.txt

Release 1.5's own checks printed, among the rest::

    clock_latency: slow: insertion 1.775 ns (limit 2.700), mean 1.600 ns, skew 0.280 ns (limit 0.600) over 6083 registers
    clock_latency: fast: insertion 0.792 ns (limit 2.700), mean 0.698 ns, skew 0.163 ns (limit 0.600) over 6083 registers
    spare_cells: 288 spares and 96 tie cells, at least 280 spares wanted
    clock_gates_kept: PASS, every gate kept with the same registers behind it

Release 1.3's and release 1.4's final DEFs, and release 1.4's LEF,
netlist, both Liberty views and both SDC views, are byte for byte those of
a build of commit 7fd42ed made at the start of this work, so release
1.4's build and views did not change. Release 1.5's final DEF and views
are byte for byte those of run grade-3 in the work area, whose figures are
release 1.5's row in ``runs/signoff.csv``, and sign-25 passed its record
check against it. Neither sign-off's ``rtl`` check left a compare point to
random cycles.

The bench's time for the 12 runs on the RTL was 24.7 s in sign-24 and
18.1 s in sign-25, and 14.9 s in release-6, all beside other runs. Its
workload ran 4,605 cycles at 8.70 ns and 4,513 at 7.50 ns, with 1.000
vectors, compares, records and bitmap updates a cycle in both.

Release 1.4 at 8.70 ns, its netlist at 7.50 ns, and the grade
-----------------------------------------------------------

The table is ``scripts/release_compare.py``'s, on the clean build of
sign-24 and sign-25 and on run grade-0 (release 1.4's synthesized netlist
laid out again at 7.50 ns by the flow of commit bed7d59, before the late
read clocks and the ECO margin, with its own sign-off). Run grade-0's
verdict is FAIL only because ``runs/signoff.csv`` holds the grade's row,
not its figures. The frozen figures count against release 1.3's final
layout for release 1.4 and against release 1.4's for the others.

================================================ ============================== ================================== ==============================
figure                                           1.4 at 8.70 ns (sign-24)       1.4's netlist at 7.50 ns (grade-0) 1.5 (sign-25)
================================================ ============================== ================================== ==============================
setup slack, func, slow (ns)                     1.134                          0.157                              0.172
setup slack, func, typical (ns)                  2.480                          1.267                              1.540
setup slack, func, fast (ns)                     3.057                          1.831                              2.002
setup slack, shift, slow (ns)                    6.640                          6.444                              6.728
setup slack, shift, typical (ns)                 7.855                          7.727                              7.962
setup slack, shift, fast (ns)                    8.543                          8.448                              8.614
hold slack, func, slow (ns)                      0.284                          0.229                              0.242
hold slack, func, typical (ns)                   0.156                          0.122                              0.164
hold slack, func, fast (ns)                      0.080                          0.054                              0.090
hold slack, shift, slow (ns)                     0.284                          0.229                              0.242
hold slack, shift, typical (ns)                  0.156                          0.122                              0.164
hold slack, shift, fast (ns)                     0.080                          0.054                              0.090
worst pch\_ setup slack, slow (ns)               4.051                          2.791                              2.962
worst pch\_ hold slack, fast (ns)                0.130                          0.129                              0.123
clock to output over the 16 pins, slow view (ns) 0.249 (2.315 to 2.563)         0.216 (2.502 to 2.718)             0.179 (2.325 to 2.503)
input setup over the 16 pins, slow view (ns)     0.079 (-0.505 to -0.425)       0.296 (-0.882 to -0.587)           0.343 (-0.781 to -0.438)
input hold over the 16 pins, slow view (ns)      0.092 (0.786 to 0.879)         0.270 (0.965 to 1.235)             0.316 (0.808 to 1.124)
clock to output over the 16 pins, fast view (ns) 0.091 (0.970 to 1.061)         0.071 (1.041 to 1.112)             0.068 (1.004 to 1.071)
input setup over the 16 pins, fast view (ns)     0.037 (-0.229 to -0.191)       0.115 (-0.372 to -0.257)           0.119 (-0.340 to -0.221)
input hold over the 16 pins, fast view (ns)      0.044 (0.340 to 0.384)         0.108 (0.409 to 0.517)             0.104 (0.380 to 0.484)
clock gates                                      127                            127                                127
registers behind a gate                          4,559 of 6,154 (74%)           4,559 of 6,154 (74%)               4,559 of 6,154 (74%)
clock tree buffers                               1,686                          1,585                              1,523
late read clock buffers                          0                              0                                  27
clk_vec insertion / skew, slow, own check (ns)   1.770 / 0.205 (6083 registers) 1.924 / 0.268 (6083 registers)     1.775 / 0.280 (6083 registers)
clk_vec insertion / skew, fast, own check (ns)   0.764 / 0.122 (6083 registers) 0.861 / 0.172 (6083 registers)     0.792 / 0.163 (6083 registers)
clk_vec mean register arrival, slow (ns)         1.668                          1.750                              1.592
clk_vec mean register arrival, fast (ns)         0.707                          0.738                              0.695
setup TNS, func, slow (ns)                       0.000                          0.000                              0.000
cells resized by repair                          5,029                          5,138                              4,074
global route overflow, edges short (tracks over) 0 (44)                         0 (142)                            0 (162)
core area (mm2), utilization                     2.581, 59.5%                   2.581, 59.3%                       2.581, 59.3%
hold buffers                                     866                            587                                798
repair buffers, all kinds                        4,490                          4,952                              4,488
spare cells and their ties                       384                            384                                384
wire length (mm)                                 2495.0                         2599.1                             2574.4
logic cells                                      29,738                         29,738                             29,903
placed cells                                     39,532                         39,561                             39,354
repair buffers (rebuffer)                        3,617                          3,567                              3,557
power (mW)                                       27.8                           31.2                               31.0
clock power (mW)                                 6.75                           7.73                               7.57
sequential power (mW)                            12.47                          14.26                              14.22
combinational power (mW)                         3.09                           3.44                               3.42
macro power (mW)                                 5.49                           5.80                               5.80
leakage power (mW)                               0.062                          0.062                              0.062
workload energy (nJ)                             2,404                          2,395                              2,378
IR drop (%)                                      0.135                          0.140                              0.122
rule counts (trunks/padding/tracks)              0/0/0                          0/0/0                              0/0/0
DRC violations                                   0                              0                                  0
LVS                                              pass                           pass                               pass
verdict                                          PASS                           FAIL                               PASS
cells added                                      0                              6,067                              4,553
cells removed                                    0                              6,038                              4,732
cells resized                                    0                              19,900                             20,765
cells moved                                      0                              32,605                             33,848
nets rerouted                                    2                              43,093                             42,284
================================================ ============================== ================================== ==============================

The worst setup path of each group at slow, from ``scripts/path_groups.tcl``
with the ECO stage's own extraction (ns):

============================== ========= ========= ========= =========
group                          1.4 at    1.4 at    grade-0   1.5
                               8.70 ns   7.50 ns
============================== ========= ========= ========= =========
stack levels                   1.009     -0.191    0.221     0.179
loop-buffer address            1.622     0.422     0.116     0.399
match decision                 1.938     0.738     0.383     0.436
SRAM reads                     1.336     0.136     0.116     0.189
clock-gate enables             1.037     -0.163    0.079     0.373
``vec_`` inputs                1.704     0.504     0.496     0.738
``frec_`` inputs               1.303     0.103     0.082     0.674
``pch_`` outputs               3.886     2.686     2.657     2.846
============================== ========= ========= ========= =========

Against release 1.4's netlist laid out again, the grade gains 0.015 ns of
sign-off setup slack, 0.036 ns of fast hold slack and 0.16 ns of mean
clock arrival, which grade-0 misses against release 1.4's 1.668 ns. It
takes 0.2 mW less power, 25 mm less wire and 1,064 fewer resized cells,
but 20 more tracks of global-route overflow over the adjusted capacity,
all with free tracks. Against release 1.4 at 8.70 ns, power rose by
3.2 mW (11.5%), less than the period's 16%, because workload energy fell
from 2,404 to 2,378 nJ.

Not run
-------

- No scan pattern or scan coverage figure was computed, as in earlier
  releases.
- The testbench's reference model keeps its fault for a one-vector
  ``MATCH`` whose next vector waits behind it (design review V4). No
  sign-off run reaches the case, and the bench is locked.
- ``make mutant-proofs`` and ``make counter-top-mutant`` were not run for
  this release: its RTL is release 1.4's, for which
  ``runs/verification-closure.rst`` has their runs.
