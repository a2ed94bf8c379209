First placement of the full netlist
===================================

We ran ``make place`` on the first netlist of the whole RTL (35,315 cells,
7,327 registers) with the floorplan of 1,860 x 1,240 um. The stage swapped
every register for its scan flop, placed, stitched the eight chains by
location, repaired and legalised in 25 s on four threads. Setup is met with
0.94 ns to spare at the slow corner, and the floorplan and scan check passes
everything but utilization.

Timing at placement
-------------------

Clocks are ideal, with 5% derate and 0.26 ns setup uncertainty. The
binding paths are the SRAM reads, as the specification expects, and the
match path has about 2 ns in hand.

================================================ ========= ===============
path                                             slack ns  corner
================================================ ========= ===============
u_lbuf1 A_DOUT to ``u_seq.dout1_q[20]`` (worst)  0.94      slow, setup
u_lbuf0 A_DOUT to ``u_seq.dout0_q[57]``          1.00      slow, setup
u_frbuf1 B_DOUT to ``u_frec_out.record[49]``     1.07      slow, setup
u_frbuf0 B_DOUT to ``u_frec_out.record[3]``      1.08      slow, setup
u_bmap0 A_DOUT to ``u_bitmap.dout[2]``           1.19      slow, setup
u_bmap1 A_DOUT to ``u_bitmap.dout[30]``          1.39      slow, setup
u_lstate A_DOUT to ``u_seq.lstate_q[61]``        2.06      slow, setup
match path, ``gen_pin[15].u_pin.cmp_epoch`` to   1.97      slow, setup
``u_lbuf1.u_macro/A_ADDR[8]``
any register to the loop-buffer address          1.81      slow, setup
(``u_seq.s1_source[0]`` to ``u_lbuf1 A_ADDR[8]``)
SRAM inputs, 298 endpoints                       -0.69     slow, hold
SRAM inputs, 303 endpoints                       -0.29     fast, hold
register to register                             met       both, hold
================================================ ========= ===============

The worst read path spends 6.77 ns in the macro and 0.30 ns in one buffer
and wire, because the capture registers of ``u_lbuf1`` sit south of the
macro, next to the sequencer that reads them, while the macro's pins face
north into the 70 um channel::

    6.769  6.769 ^ u_lbuf1.u_macro/A_DOUT[30] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.159  6.928 ^ rebuffer1288/X (sg13g2_buf_8)
    0.141  7.069 ^ u_seq.dout1_q[30]$_DFF_P_/D (sg13g2_sdfrbpq_2)

If the tree or the router takes that margin, a region that holds the
``dout*_q`` registers in the channel, or ``u_lbuf1`` in R0 with its pins
toward the sequencer, wins the 0.3 ns back. The match path is 33 cells deep
(5.4 ns of cell delay) with about 1.1 ns of buffered wire in its last three
stages toward ``u_lbuf1``. It also gains 0.58 ns from the kit's address
setup time, which is negative in the slow view of the 512x64 macro.

Hold fails only at the SRAM inputs. The kit asks for 0.85 ns (address) and
1.05 ns (data) at slow and 0.34 and 0.41 ns at fast, while a register's Q
reaches the pin in 0.13 to 0.27 ns with ideal clocks. No hold repair runs at
placement, because the tree moves every arrival. The repair after the tree
must look at both corners, since the slow corner binds hold at the macros.

scan_en tree
------------

Left to ``repair_design``, scan_en reached the 7,300 scan enables through a
chain of eleven buffers, because its paths have slack and repair saves area
there. We now build the tree ourselves after stitching: each level puts
eight neighbouring loads, in the order of the stitching curve, under one
buffer at their centre, and the tree is kept out of later repair. Both runs
below used the same netlist (7,292 registers).

===================================== =================== ================
figure                                fanout repair only  own tree
===================================== =================== ================
buffers on scan_en                    1,311               1,058
stages from the port to the last SCE  11                  5
latest SCE arrival after the port     3.54 ns             2.91 ns
setup WNS of the design               1.007 ns            0.956 ns
===================================== =================== ================

Floorplan and scan check
------------------------

``make check-floorplan`` passes keep-outs (10.19 um closest), orientations
and pin edges, pin sides, pin order, the eight chains (1,036 or 1,037
registers on each ``clk_vec`` chain, 71 on ``clk_cfg``), the scan_en tree
(largest fanout 8) and the routing layers. Utilization fails::

    check_floorplan: utilization: FAIL (66.9%: cells 712983 um2, macros 828957 um2, core 1860 x 1240 um)

The scan flops alone take 465,000 um2 (7,327 at 63.5 um2), two thirds of
the cell area, where the architecture counted 0.46 mm2 for all cells. At 56% the
core needs 2.75 mm2, about 2,030 x 1,355 um, unless the register count
comes down. After repair the placed cells reach 68.7%. ``scripts/scan_shift``
shifted 3,000 random bits through every chain of the placed netlist from a
random start and got each back intact.

To see what the larger outline costs, we ran the same netlist once more
on a copy of the settings with the core at 2,030 x 1,353 um. The check
then passes every item (56.1%), and the match path gives up 0.39 ns:

======================= ================= =================
figure                  1,860 x 1,240 um  2,030 x 1,353 um
======================= ================= =================
utilization             66.9%             56.1%
setup WNS (SRAM read)   0.940 ns          1.003 ns
match path slack        1.970 ns          1.579 ns
hold at slow, SRAMs     -0.693 ns         -0.663 ns
hold at fast, SRAMs     -0.289 ns         -0.270 ns
======================= ================= =================

The pin slices are not kept in the south band. Their compare registers lie
between y = 72 and 813 um, near the sequencer, which shortens the match
path. The port paths keep 2.3 ns or more, so we set no region for now.

Not checked
-----------

The clock tree, routing and extraction have not run, so every slack here
rests on ideal clocks and placement estimates. The equivalence run on the
placed netlist did not finish in this session. Buffer counts move by a few
tens between identical runs.
