Port registers and pin slices
=============================

Release 1.0's layout met timing, but nothing placed the pin slices or the
registers on port paths. Read from its final DEF, the slices' register
centroids lay up to 1,188 um from their columns (pin 15), the output
register of ``pch_mask[15]`` was 1.48 mm from its port and the capture
flop of pin 15 0.99 mm from ``pch_cmp_lo[15]``. The median ``pch_`` port
reached its register over 231 um, ``vec_`` over 246 um and ``cfg_`` over
358 um. The eight constant record bits came from one tie cell at
(1,722, 559) through a chain of repair buffers, 795 um from their pins.
The pins' clock-to-output and setup then depended on where placement had
happened to put each slice, and the Liberty view showed that spread.

Fix
---

The placement stage now puts these cells on free sites before global
placement and keeps them there while it runs (``flow/port_registers.tcl``,
"Haro-FCM specification, Port registers and pin slices"):

- every register that a ``pch_``, ``vec_``, ``frec_`` or ``cfg_`` port
  reaches alone, on the free sites nearest its pin, in pin order (234 at
  run route-15), and ``vec_valid``'s own valid register at its pin;
- each slice's other 80 registers on a grid of six to a row, every other
  row, in its own 123 um column (1,280);
- a tie cell of its own beside each constant record bit, with the tie and
  its net kept out of repair (8).

The record stream's data registers are the record buffer's DOUT
registers, which stay at their SRAM pins, so ``frec_data`` still reaches
its registers along the east channel (median 476 um). The check's limit
for ``frec_`` is derived from that channel.

The new check ``make port-placement`` runs in the floorplan check of CI on
the placed layout and in ``make signoff`` on the routed one. Before it
passes, it must reject a copy of the layout with ``pch_mask[15]``'s
register moved 300 um north and ``slot_lo[0]`` of pin 3 moved four columns
east::

    port_placement: FAIL, 2 misses
    port_placement:   pch_mask[15]: 328.3 um to gen_pin\[15\].u_pin.pch_mask$_DFF_PN1_, over 60 um
    port_placement:   slice 3: gen_pin\[3\].u_pin.slot_lo\[0\]$_DFFE_PP_ lies 461.5 um outside its column, over 10 um

On release 1.0's final layout (run sign-10) it fails with 249 misses.

Judged at placement and global route
------------------------------------

Route-14 is the flow of release 1.0 (its figures are those of sign-9's
build), and route-15 this flow on the same synthesized netlist and
floorplan. Both ran with four threads.

=============================================== ============== ==============
figure                                          route-14       route-15
=============================================== ============== ==============
setup WNS after the last legalization (ns)      1.204          1.204
SRAM inputs failing hold before the clock tree  314 (fast)     296 (fast)
match path slack at placement (ns)              2.799          2.113
worst read path from an SRAM at placement (ns)  1.20           1.20
worst address path into the bitmap SRAMs (ns)   4.53           3.12
worst address path into the loop buffers (ns)   2.23           2.11
global route setup WNS (ns)                     1.101          1.097
global route hold WNS, slow and fast (ns)       0.215, 0.100   0.223, 0.100
edges short of real tracks (tracks over)        0 (70)         0 (45)
``clk_vec`` latency at slow after the tree (ns) 0.989 to 1.454 1.188 to 1.579
setup WNS after routing (ns)                    1.208          1.229
hold WNS at fast after the ECO (ns)             0.066          0.075
=============================================== ============== ==============

The match path lost 0.69 ns at placement and the bitmap address path
1.41 ns, both far from failing. Their extra delay is in weak gates that
repair leaves alone while the worst path lies elsewhere (a
``sg13g2_nand3_1`` drives 0.13 pF on the match path). Nothing got worse at
global route, and the routed setup slack rose by 0.02 ns, so we went on to
sign-off.

Sign-off
--------

Run sign-11 was ``make signoff NUM_CORES=4`` on commit 10aa731, with only
documents changed in the working tree. It gave SIGNOFF PASS with 30
checks, and every own check passed but the views check, whose port-timing
comparison found ``vec_valid``'s hold over its bounds (below). It passed
on the same views after commit 9c3581c. The counter test was not yet a
step of ``make signoff`` then.
The table compares it with run sign-10, release 1.0, as
``scripts/release_compare.py`` prints it.

================================================ ======================== ========================
figure                                           sign-10                  sign-11
================================================ ======================== ========================
setup slack, func, slow (ns)                     1.394                    1.242
setup slack, func, typical (ns)                  2.464                    2.506
setup slack, func, fast (ns)                     3.051                    3.072
setup slack, shift, slow (ns)                    6.904                    6.781
setup slack, shift, typical (ns)                 8.081                    8.012
setup slack, shift, fast (ns)                    8.724                    8.699
hold slack, func, slow (ns)                      0.227                    0.254
hold slack, func, typical (ns)                   0.136                    0.153
hold slack, func, fast (ns)                      0.076                    0.085
hold slack, shift, slow (ns)                     0.227                    0.254
hold slack, shift, typical (ns)                  0.136                    0.153
hold slack, shift, fast (ns)                     0.076                    0.085
worst pch\_ setup slack, slow (ns)               3.574                    4.149
worst pch\_ hold slack, fast (ns)                0.096                    0.126
clock to output over the 16 pins, slow view (ns) 1.152 (2.058 to 3.209)   0.257 (2.096 to 2.353)
input setup over the 16 pins, slow view (ns)     0.437 (-0.541 to -0.104) 0.093 (-0.375 to -0.281)
input hold over the 16 pins, slow view (ns)      0.345 (0.485 to 0.830)   0.105 (0.628 to 0.733)
clock to output over the 16 pins, fast view (ns) 0.382 (0.840 to 1.222)   0.084 (0.880 to 0.964)
input setup over the 16 pins, fast view (ns)     0.129 (-0.245 to -0.116) 0.047 (-0.170 to -0.123)
input hold over the 16 pins, fast view (ns)      0.099 (0.266 to 0.365)   0.048 (0.265 to 0.313)
wire length (mm)                                 2366.0                   2393.1
logic cells                                      27,924                   27,924
placed cells                                     36,625                   36,776
repair buffers (rebuffer)                        3,557                    3,344
power (mW)                                       41.1                     41.3
IR drop (%)                                      0.137                    0.148
rule counts (trunks/padding/tracks)              0/0/0                    0/0/0
DRC violations                                   0                        0
LVS                                              pass                     pass
verdict                                          PASS                     PASS
================================================ ======================== ========================

The pins are now alike. Over the 16 pins, clock-to-output in the slow
view spreads over 0.257 ns instead of 1.152 ns, input setup over 0.093 ns
instead of 0.437 ns and input hold over 0.105 ns instead of 0.345 ns. The
worst ``pch_`` setup slack rose from 3.574 to 4.149 ns.

One figure got worse. The worst setup path is now the record buffer's
read into its DOUT registers, at 1.242 ns (1.394 ns in sign-10, the same
path). The clock tree is 0.16 ns deeper (insertion 1.649 ns against
1.487 ns at slow, skew 0.235 ns), and the SRAM clock pins now arrive with
the registers (1.326 to 1.508 ns, mean register arrival 1.512 ns) where
before they came about 0.2 ns earlier (1.083 to 1.171 ns, mean
1.354 ns). The read path had that much more room then. The tree is
built to bound skew and not to trade it for slack, so we leave it.

The Liberty view of ``vec_valid`` now asks 42 ps more hold than the routed
netlist at slow and 20.4 ps at fast. Its register sits at the pin, and the
hold path runs through the enable mux of one ``input_entry`` register,
whose ``sg13g2_a22oi_1`` the layout tool's timer gives 26 ps (slow) and
13 ps (fast) less delay than OpenSTA on the same netlist and SPEF. The
view errs on the safe side. The port-timing check had listed this
difference at slow up to 40 ps, and now lists it at both corners, up to
50 ps and 30 ps, and accepts a listed difference only on the safe side.

What was not done
-----------------

- ``frec_ready`` still reaches the record buffer's level counter in the
  middle of the die, 1.66 mm from its pin (1.37 mm before). That counter
  is shared with the writer in the band, and the path has slack.
- ``fcm_vec_in``'s four-entry queue (352 registers) is left to placement,
  so the unit's register centroid lies 174 um below the north edge (236 um
  before), with its 89 input registers at 20 um.
- The match path and the bitmap address paths were not repaired back to
  their former slack at placement, since they do not limit timing.
