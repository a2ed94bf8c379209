Decap before detailed routing
=============================

The finishing stage filled the rows with plain fill cells only, because the
kit's decap cells were said to break Metal1 spacing (M1.b) beside some
cells. No run had shown that, so we tried it on the layout of run base-1
(``make final`` at commit 6422210). Decap-1 puts the decap into base-1's
finished rows after routing, and decap-2 puts it in before detailed
routing with the new ``flow/decap.tcl``. Both ran by hand, decap-2 from
copies of the stage scripts, so their rows in the table of runs name no
commit.

Decap after routing
-------------------

For decap-1 we took base-1's finished database, removed the fill, filled
again with ``sg13g2_decap_8``, ``sg13g2_decap_4``, ``sg13g2_fill_2`` and
``sg13g2_fill_1`` (the widest cell first, so decap takes every gap of four
sites or more), streamed the GDS as the finishing stage does, and ran the
kit's KLayout deck with ``--mp=3 --disable_extra_rules --no_density``. The
stream already puts the port shapes on the kit's pin datatype, so no pin
copy was needed. The rows took 69,247 ``sg13g2_decap_8`` and 7,615
``sg13g2_decap_4``.

The deck reported no M1.b marker, and no marker of any other Metal1
spacing or width rule. It reported one rule, the same as on base-1's own
GDS with plain fill::

    Violated rules are : {'metal1_pin_Offgrid'}

============================ ====================================== ============================ =====
rule                         cells                                  location                     count
============================ ====================================== ============================ =====
``metal1_pin_Offgrid``       ``RM_IHPSG13_1P_512x64_c2_bm_bist``,   Metal1 pin shapes 33.6 to    3,072
                             ``RM_IHPSG13_1P_64x64_c2_bm_bist``     34.2 um above each single-
                                                                    port macro's edge, 1,024 in
                                                                    each of the three
============================ ====================================== ============================ =====

These markers lie inside the kit's own single-port SRAM layouts, are the
same in number and place with and without decap, and do not come from the
fill.

Cause
-----

Two cells abutting cannot break M1.b. The closest any kit cell brings its
Metal1 to a side edge is 0.105 um (``sg13g2_and2_1``), and the decap cells
keep 0.13 um (``sg13g2_decap_4``) and 0.155 um (``sg13g2_decap_8``), so two
neighbours stay at least 0.235 um apart, against 0.18 um.

The router is the one that can break it. Its Via1 pad on Metal1 is
0.29 x 0.21 um, and where a pin sits near the cell edge the pad reaches up
to 0.11 um past it, over the next site. On base-1's finished database 434
pads do so, and 132 of them ended up over a decap in decap-1. The decap's
Metal1 comes within 0.13 to 0.185 um of its side edges only near the
rails, in the lower and upper parts of the row, so a pad at that height
would stand 0.02 to 0.08 um from it. A pad drawn while the site was empty
never allowed for that. On base-1
every overhanging pad happens to sit at mid-row height, and the closest
decap Metal1 to any via pad is 0.26 um (a KLayout separation measurement on
the decap-1 GDS). The hazard is real, but this placement gave it no place
to appear, and any other placement may.

Fix
---

``insert_block_decap`` in ``flow/decap.tcl`` places the decap in the
routing stage after antenna repair, before detailed routing. It runs the
power grid analysis at the slow corner, calls ``insert_decap`` with a
target capacitance, which puts the first cells beside the instances with
the largest IR drop, then connects the supplies and checks the placement.
The router's checker sees the decap's Metal1. Moving 20 placed
``sg13g2_decap_8`` 0.96 um west into their neighbours on decap-2's routed
database raised its count from 0 to 13 Metal1 markers (4 of spacing and
9 shorts), each between VDD or VSS and a signal net. A pad beside a decap is therefore
drawn with the spacing.

``insert_decap`` refuses to run while fill or decap is in the rows. The
kit's LEF classes the decap cells as ``CORE SPACER``, so the ECO stage's
``remove_fillers`` takes them out with the fill before its repair round. The ECO stage must call the procedure again before its
detailed route, and decap-2 did so.

The cells' capacitance comes from the kit's transistor netlists in
``scripts/decap_capacitance``: 17.07 fF for ``sg13g2_decap_4`` and
33.77 fF for ``sg13g2_decap_8`` at the slow corner (1.08 V, 125 C). The
target follows from the workload's power, 41.0 mW in run sign-6 at the
typical corner. At 1.2 V and 115 MHz that switches
0.041 / (1.2² x 115e6) = 248 pF a cycle. If a whole cycle's charge came
from the decap alone, 9 x 248 = 2,230 pF would hold the rail within 10%.
We ask for 2,200 pF, which is 89% of the 2,471 pF that decap-1 fitted
into every free gap.

Results
-------

=================================== ================= ================= =================
figure                              base-1            decap-1           decap-2
=================================== ================= ================= =================
decap cells                         none              76,862            68,357 (route),
                                                                        68,370 (ECO)
decap capacitance, slow corner      none              2,471 pF          2,200 pF
KLayout deck, M1.b markers          0                 0                 0
KLayout deck, other markers         3,072 (SRAM pins) 3,072 (SRAM pins) 3,072 (SRAM pins)
closest via pad to decap Metal1     -                 0.26 um           0.26 um
router markers, full check          0                 -                 0
setup WNS at route, slow            0.672 ns          -                 0.673 ns
hold WNS at route, slow / fast      0.192 / 0.044 ns  -                 0.194 / 0.045 ns
after the ECO, setup / hold fast    0.672 / 0.063 ns  -                 0.673 / 0.063 ns
sign-off setup (func, slow)         0.673 ns          -                 0.673 ns
sign-off hold (func, fast)          0.069 ns          -                 0.069 ns
sign-off placement, grid, routing   -                 -                 PASS
rule counts                         0, 0, 0           0, 0, 0           0, 0, 0
routing stage, 3 threads            32.2 s            -                 29.2 s
KLayout deck, 3 parts               16.7 min          15.8 min          18.3 min
=================================== ================= ================= =================

The detailed router wrote exactly the same signal wiring for decap-2 as
for base-1 (the NETS sections of the two routed DEFs are identical), so no
route had to move for the decap on this placement, and sign-off's slack
did not change in the third decimal. The decap added 0.3 s of power grid
analysis and under a second of insertion to the routing stage. Sign-off
does not count spacer cells in its cell area, which stayed at
674,080 um². By the typical Liberty the decap leaks about 0.05 mW.

Not checked
-----------

The flow's own scripts are unchanged. Decap-2 ran from copies of the
routing, finishing and ECO scripts with the procedure called before each
detailed route. The KLayout deck ran without its extra rules and density
rules, and the full sign-off (LVS, power, IR drop, electrical, clocks) did
not run on decap-2. The decap target rests on the static workload power
and a charge-sharing estimate, because no dynamic IR drop analysis is
available to us. All runs used the layout of commit 6422210, and the
design has changed since.
