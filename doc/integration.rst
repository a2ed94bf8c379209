Haro-FCM integration notes
==========================

Haro-FCM is one flat hard block, ``haro_fcm``, placed once in the tester
chip and serving all 16 pins. It sits with its south edge against the pin
formatters, takes vectors from the pattern fetch unit on its north edge,
sends fail records to the fail memory controller on its east edge, and is
configured through a register port on its west edge. The chip's vector
bus may cross over it on Metal5 and TopMetal2. The functional behaviour is
in "Haro-FCM interface", and the block's own design in "Haro-FCM
specification".

Outline
-------

The outline was fixed at RTL freeze from the measured cell area at 56%
utilization ("Haro-FCM specification, Floorplan"). The core is
1,968.00 x 1,311.66 um and the die 1,988.16 x 1,334.34 um, with the origin
at the die's south-west corner. The LEF abstract gives the same size.

Ports and edges
---------------

Every port is a digital pin on the block edge given below, in the order
given. Pin layers and exact positions are in the LEF abstract.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - edge
     - pins
     - ports, in order
   * - south
     - 82
     - Per pin p from the west end, ``pch_exp_lo[p]``, ``pch_exp_hi[p]``,
       ``pch_mask[p]``, ``pch_cmp_lo[p]`` and ``pch_cmp_hi[p]``, with
       ``clk_vec`` and ``pch_valid`` at the middle, between pin 7 and pin 8.
   * - north
     - 90
     - ``vec_valid``, ``vec_ready``, ``vec_data[63:0]``, ``vec_addr[23:0]``,
       in the gap between the two macro stacks.
   * - east
     - 66
     - ``frec_valid``, ``frec_ready``, ``frec_data[63:0]``, at the channel
       between the two record-buffer macros in the upper east corner.
   * - west
     - 100
     - From the south, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``, ``cfg_req``, ``cfg_ack``, ``cfg_we``,
       ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``, ``cfg_rdata[31:0]``,
       ``clk_cfg``, ``rst_cfg_n`` and ``rst_vec_n``, all below the loop
       stack.

The south edge follows the formatters' pin order so that each formatter
abuts its own five pins. Every output comes straight from a flop, and every
input goes to a flop near its pin.

Timing at the ports
-------------------

The block's budgets assume an input driven by ``sg13g2_buf_4`` or
stronger and an output load of at most 10 fF on ``pch_`` and 20 fF on the
other ports. The chip owns the outside share of each cycle.

=========== =========== =========================== =============================
interface   clock       outside share, in and out   minimum outside delay (hold)
=========== =========== =========================== =============================
``pch_``    ``clk_vec`` 3.1 ns                      0 ns
``vec_``    ``clk_vec`` 3.9 ns                      0 ns
``frec_``   ``clk_vec`` 4.3 ns                      0 ns
``cfg_``    ``clk_cfg`` 10 ns                       0 ns
=========== =========== =========================== =============================

These shares count from the mean arrival of the clock at the block's port
registers, not from the clock pin. The Liberty view gives the block's
arcs from the clock pin, so the chip times the boundary with that view and
its own clock tree together.

Clocks and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_vec`` (8.70 ns, 115 MHz) enters at the middle of the south edge and
``clk_cfg`` (20 ns, 50 MHz) on the west edge. The two are asynchronous,
and every crossing is synchronized inside the block. In scan shift both
run at 40 ns.

The ``clk_vec`` tree inside the block has an insertion delay of at most
2.7 ns and a skew of at most 0.6 ns. The measured insertion delay is in the
Liberty view once the block is routed. The chip must balance its own tree
so that the formatters' clock edge and the block's mean register arrival
coincide, which in practice means the block's ``clk_vec`` pin is fed about
one insertion delay earlier than the formatters. The measured figures of
the routed block are in the README's table of results.

Resets
~~~~~~

``rst_vec_n`` and ``rst_cfg_n`` are active low and may be asserted and
released at any time, independently of each other and of the clocks. Each
is synchronized inside the block. A reset of either domain alone is
allowed in mid-traffic, and its effect at the ports is given in "Haro-FCM
interface, Resets". In functional use ``scan_mode`` and ``scan_en`` must be
held at 0.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the
SRAM arrays. Its supply pins are the vertical TopMetal1 stripes of its grid,
and the chip connects to them from TopMetal2. TopMetal2 carries no block
shape at all.

The block's static IR-drop budget is 3% of the supply on each rail,
measured from its TopMetal1 pins. The chip's drop down to those pins adds
to it, so the chip grid needs its own share of the chip-level IR budget
on top of the block's 3%.

Reserved Metal5 tracks
----------------------

One Metal5 track in four is kept free of block wiring and grid across the
whole block, for the chip's vector bus. Metal5 is horizontal at the
technology LEF's 0.42 um pitch, so the reserved tracks lie at
y = 1.68 k um from the block's origin, for every whole k inside the outline.

============================ ===================================
item                         value
============================ ===================================
reserved track pitch         1.68 um (4 x 0.42 um)
reserved track positions     y = 1.68 k um from the block origin
bus wire width               0.20 um, centred on the track
block shapes on Metal5       at most 0.96 um wide, on window middles
spacing kept to a bus wire   at least 0.24 um
============================ ===================================

The block's compliance counts include a check on a copy of its routed
layout with a 0.20 um wire on every reserved track, which must show no
spacing fault. A chip bus on other positions or wider wires is not covered
by that check.

Hand-off views
--------------

=============================== ===============================================
view                            use
=============================== ===============================================
routed database, as DEF         chip assembly and ECOs
GDS                             merge into the chip layout
LEF abstract                    chip floorplan and routing
Liberty, slow and fast          chip timing, with the insertion delay in its arcs
Verilog netlist                 chip netlist and gate-level simulation
SPEF                            chip timing with the block's parasitics
SDC, ``func`` and ``shift``     the block's own constraints, for reference
rule script                     the three manufacturability rules and their counts
compliance counts               one line per run in "Haro-FCM runs"
=============================== ===============================================

What the chip must provide
--------------------------

- ``clk_vec`` and ``clk_cfg`` at the edges above, with the chip tree
  balanced against the block's insertion delay.
- The formatters abutting the south edge in pin order, meeting the 3.1 ns
  outside share with the loads above.
- ``VDD`` and ``VSS`` on TopMetal1 from TopMetal2, within the chip's share
  of the IR budget.
- The vector bus only on the reserved Metal5 tracks over the block, with
  0.20 um wires, and nothing else on Metal5 or below over the block.
- ``scan_mode`` and ``scan_en`` held at 0 outside test, and in test a
  25 MHz shift clock on both clock pins with the eight chains connected
  through ``scan_in`` and ``scan_out``.
- A ``CLEAR`` write before the first pattern after power-up, because the
  bitmap is not cleared by reset.
- Host software that ends each pattern with a plain ``NEXT`` vector, so
  that a loop ending the pattern closes and ``STATUS.IDLE`` rises, and
  that unloads the bitmap once ``IDLE`` is 1. A ``BITMAP`` read during a
  pattern may answer ``BUSY`` (bit 31), and is then repeated.
- Host software that reads ``STATUS.ISSUE_GAP`` after each pattern, since
  a set bit means that a wait for the loop stack memory moved the DUT's
  timing by a cycle, and clears it by writing 1.
