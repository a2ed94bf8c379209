Haro-FCM integration notes
==========================

Haro-FCM is one flat hard block, ``haro_fcm``, placed once in the tester
chip and serving all 16 pins. Its south edge abuts the pin formatters, its
north edge takes vectors and DUT addresses from the pattern fetch unit, its
east edge sends fail records to the fail memory controller, and its west
edge carries the register port, scan, the second clock and both resets.
The chip's vector bus crosses over it on reserved Metal5 tracks. This note
gives what the chip needs from the hand-off views alone. The behaviour at
the ports is specified in "Haro-FCM interface".

Figures come from release 1.6, commit e44e581, whose ``make handoff
RELEASE=1.6`` builds the views from the routed database of the clean run
that signed it off ("Release 1.6" among the run records), unless a figure
names another run. Release 1.6 mends two faults of the RTL that releases
1.4 and 1.5 share and was laid out again at 7.50 ns, like release 1.5, on
the same outline, pins, pin order, macro places and floorplan. It takes
the place of both:

- The outline, every pin's place, shape, layer and order, and the power
  grid from TopVia1 to TopMetal2 are release 1.5's, as sign-off's frozen
  check against release 1.5's final DEF shows, and release 1.5's are
  release 1.4's. The LEF abstract differs from release 1.5's only in the
  pins' antenna figures.
- The netlist, SPEF, GDS, DEF and both Liberty views are new. Both SDC
  views differ from release 1.5's only in the register that the port
  budgets count from. The mean ``clk_vec`` register arrival is 1.523 ns at
  slow and 0.638 ns at fast, 0.07 and 0.06 ns earlier than release 1.5's
  and 0.15 and 0.07 ns earlier than release 1.4's, so a chip built on
  either feeds ``clk_vec`` that much later (see "Port timing" and "Clock
  balancing"). ``rst_vec_n`` now has a setup arc against ``clk_vec`` only,
  since the agent's ``clk_cfg`` copy of the vector reset is gone.
- The register port behaves differently around a vector reset ("Haro-FCM
  interface, Resets"): an access that the vector side served before
  ``rst_vec_n`` fell can be acknowledged up to the third ``clk_cfg`` edge
  after the fall, with its data from before the reset, and the first access
  after the reset takes about three ``clk_cfg`` cycles longer. The agent
  reset has a rule of its own (see "Resets").
- The layout meets 7.50 ns, so it also serves a chip that runs ``clk_vec``
  at release 1.4's 8.70 ns. The pin round trip that the alignment line
  absorbs is ``ALIGN_DEPTH`` cycles of the chip's clock: 24 x 7.50 =
  180 ns at 133 MHz and 208.8 ns at 115 MHz.
- Workload power is 30.4 mW at 7.50 ns (see "Power").

Earlier releases are built at their own commits, and their run records
list what changed for the chip at each: release 1.5 (3a92e0c) is the
133 MHz grade of release 1.4, release 1.4 (e5c3816) a metal-only ECO on
release 1.3, release 1.3 (75d022c) release 1.2's function with 127 clock
gates in place of 51, release 1.2 (a838076) a functional ECO on release
1.1, and release 1.1 (cf4299b) a layout revision of release 1.0 (8a4966c)
with the port registers at their pins.

Outline
-------

The die is 1,988.16 x 1,334.34 um, with its origin at the south-west
corner, and the LEF abstract has the same size with ``FOREIGN haro_fcm 0 0``.
The core sits 10.08 um inside the die on the east and west and 11.34 um on
the north and south. The outline was fixed at RTL freeze ("Haro-FCM
specification, Floorplan"). The pin order below holds with the block
placed in R0.

Pins
----

Every signal pin sits on the die edge. Positions run west to east on the
south and north edges and south to north on the east and west edges, in um
from the block's origin.

.. list-table::
   :header-rows: 1
   :widths: 8 8 6 20 58

   * - edge
     - layer
     - pins
     - position
     - order
   * - south
     - Metal2
     - 82
     - x 69.60 to 1,918.08
     - for each pin p from 0 to 15: ``pch_exp_lo[p]``, ``pch_exp_hi[p]``,
       ``pch_mask[p]``, ``pch_cmp_lo[p]``, ``pch_cmp_hi[p]``, with
       ``clk_vec`` (x 994.08) and ``pch_valid`` between pin 7 and pin 8
   * - north
     - Metal2
     - 90
     - x 808.32 to 1,278.24
     - ``vec_valid``, ``vec_ready``, ``vec_data[0]`` to ``[63]``,
       ``vec_addr[0]`` to ``[23]``
   * - east
     - Metal3
     - 66
     - y 1,039.08 to 1,093.68
     - ``frec_valid``, ``frec_ready``, ``frec_data[0]`` to ``[63]``
   * - west
     - Metal3
     - 100
     - y 20.58 to 394.80
     - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[7]``,
       ``scan_out[0]`` to ``[7]``, ``cfg_req``, ``cfg_ack``, ``cfg_we``,
       ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata`` (each from bit 0),
       ``clk_cfg``, ``rst_cfg_n``, ``rst_vec_n``

The south edge follows the formatters' pin order, so each formatter abuts
its own five pins. Every output is driven by a flop with only buffers or
an inverter between them, and ``frec_data[63:56]`` are constant 0, each
from its own tie cell beside its pin. The
exact pin shapes are in the LEF abstract.

Port timing
-----------

The specification gives each interface an outside share of the cycle,
counted from the mean arrival of the block's clock at its registers. The
chip drives every input with ``sg13g2_buf_4`` or stronger and loads each
output with at most 10 fF on ``pch_`` and 20 fF on the other ports. The
least outside delay, for hold, is 0 ns on every interface.

=========== =========== ================ ======================================
interface   clock       period           outside share, in and out
=========== =========== ================ ======================================
``pch_``    ``clk_vec`` 8.70 or 7.50 ns  3.1 ns
``vec_``    ``clk_vec`` 8.70 or 7.50 ns  3.9 ns
``frec_``   ``clk_vec`` 8.70 or 7.50 ns  4.3 ns
``cfg_``    ``clk_cfg`` 20 ns            10 ns
=========== =========== ================ ======================================

The Liberty view counts from the clock pin instead. Each input has a setup
and a hold arc against its clock pin, and each output a clock-to-output
arc, with the block's clock tree inside every arc. The table gives the
worst arc of each interface as the port-timing check reads it from the
view, at the slews and loads above and with the clock pin driven by
``sg13g2_buf_4``. A negative setup arc means that data may arrive after
the clock edge at the pin.

=========== ============== ============= ================= =================
interface   setup, slow    hold, fast    output max, slow  output min, fast
=========== ============== ============= ================= =================
``pch_``    -0.281 ns      0.383 ns      2.631 ns          0.781 ns
``vec_``    1.130 ns       0.374 ns      2.185 ns          0.794 ns
``frec_``   0.819 ns       0.341 ns      3.100 ns          0.852 ns
``cfg_``    1.892 ns       0.146 ns      1.743 ns          0.530 ns
=========== ============== ============= ================= =================

For example, with the block's ``clk_vec`` pin fed 1.523 ns ahead of the
formatters' clock at slow (see below), a ``pch_cmp_`` bit may reach its pin
up to 7.50 - 0.26 + 0.281 - 1.523 = 6.00 ns after the formatters' edge,
against the 3.1 ns that the budget grants. At fast the pin is fed 0.638 ns
ahead, and the bit must hold for 0.383 + 0.05 = 0.43 ns after the pin's
edge, which the formatters' edge alone covers by 0.2 ns.

The view's setup and hold arcs already hold the block's own 5% derate,
early and late. Its clock-to-output and clock tree arcs are nominal, so
the chip applies its own cell derate to the block instance as to any
cell, and no check derate. Timed in this way in a wrapper of our own, the
view agrees with the routed netlist and its SPEF within 20 ps or 2% of the
path on every port at both corners ("How the views were made").

Clock balancing
~~~~~~~~~~~~~~~

``clk_vec`` (7.50 ns, or 8.70 ns in a chip at 115 MHz) enters at the middle of the south edge and
``clk_cfg`` (20 ns) on the west edge. The two are asynchronous, every
crossing between them is synchronized inside the block, and no path joins
them through the ports. In scan shift both run at 40 ns.

The chip balances its tree so that the block's mean register arrival
coincides with the formatters' clock edge, which means feeding the block's
``clk_vec`` pin one mean insertion delay earlier. The view's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give the earliest
and the latest register, SRAM clock pins included, at the nominal delay.
The table gives the routed netlist's figures, with the clock pin driven by
``sg13g2_buf_4`` as above.

=================================== ================ ================ ================ ================
figure, from the clock pin          1.5, slow        1.5, fast        1.6, slow        1.6, fast
=================================== ================ ================ ================ ================
``clk_vec`` mean register arrival   1.592 ns         0.695 ns         1.523 ns         0.638 ns
``clk_vec`` earliest to latest      1.300-1.787 ns   0.556-0.801 ns   1.225-1.697 ns   0.497-0.712 ns
``clk_cfg`` mean register arrival   0.691 ns         0.294 ns         0.805 ns         0.343 ns
``clk_cfg`` earliest to latest      0.668-0.708 ns   0.275-0.304 ns   0.770-0.827 ns   0.321-0.357 ns
=================================== ================ ================ ================ ================

The specification limits the ``clk_vec`` insertion delay to 2.7 ns and its
skew to 0.6 ns. Our clock script read 1.691 ns and 0.265 ns at slow over
every register, the gated ones included (release 1.5: 1.775 and 0.280 ns,
release 1.2: 1.675 and 0.261 ns). Most registers sit below a clock gate,
which adds its own delay to their branch, and the read registers of the
record buffer and the bitmap sit one buffer below their leaf ("Haro-FCM
specification, Read registers clocked late"). The mean ``clk_vec`` arrival
is about release 1.2's again (1.51 ns), and the ``clk_cfg`` registers of
the register port arrive 0.11 ns later than in release 1.5.

Resets
~~~~~~

``rst_vec_n`` and ``rst_cfg_n`` are active low and may be asserted and
released at any time, independently of each other and of the clocks. Each
is asserted asynchronously and released through a two-flop synchronizer
in its own domain, and a reset of either domain alone is allowed in
mid-traffic ("Haro-FCM interface, Resets"). ``rst_cfg_n`` must stay low
for at least three ``clk_cfg`` cycles, and the register master must hold
``cfg_req`` low from its fall until after it rises, which a master that
is reset with the agent does. After ``rst_vec_n`` falls, an access that
the vector side had already served can still be acknowledged at one of
the next three ``clk_cfg`` edges, with its data from before the reset.

Inside the block ``rst_vec_n`` reaches its synchronizer flops within
0.50 ns at slow and ``rst_cfg_n`` within 0.24 ns, each through a port
buffer. The block's constraints allow 5.0 ns from each pin to those flops,
their recovery time of 0.26 ns included, which leaves at least 4.2 ns
(OpenSTA on the hand-off netlist and slow SPEF). The chip treats both pins
as asynchronous inputs, with no hold check and a maximum delay of 4.2 ns
from its reset source to the pin, clock latency ignored.

Scan and test mode
~~~~~~~~~~~~~~~~~~

The block has full scan in eight chains. Chains 0 to 6 are on ``clk_vec``
(869 or 870 flops each) and chain 7 on ``clk_cfg`` (72 flops), each from
``scan_in[k]`` to ``scan_out[k]``. In functional use ``scan_mode`` and
``scan_en`` must be held at 0. In test, ``scan_mode`` at 1 takes each
reset straight from its pin past its synchronizer, so the tester holds
both resets off while shifting, and ``scan_en`` at 1 opens every clock
gate. The tester shifts both clocks at 25 MHz. The SRAMs are not in the
chains, and their BIST pins are tied off inside the block.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the
SRAM arrays. Its supply pins are the TopMetal1 stripes of its grid, 2.20 um
wide and the full height of the die, 26 of each net, alternating every
37.80 um from ``VSS`` at x 27.88 um. The chip connects to them from
TopMetal2. No block shape lies on TopMetal2.

The requirements give the block 3% of the supply as static IR drop on each
rail, measured from its TopMetal1 pins. The chip's own drop down to those
pins adds to it, so the chip grid keeps its drop within the chip's IR
limit less the block's 3%. The clean run of release 1.6 measured 0.137%
(1.65 mV) inside the block at 30.4 mW of workload power at 7.50 ns
(release 1.5: 0.122% at 31.0 mW, release 1.2: 0.148% at 41.5 mW at
8.70 ns). Of that power, 7.62 mW goes to the clock tree, 14.07 mW to
registers, 5.26 mW to the SRAMs and 3.40 mW to other logic. The workload
moves the same vectors as release 1.5's, but its run lasts 528 ``clk_vec``
cycles longer, so its energy is 2.9% higher while its mean power is lower;
we take the longer run to come from the register accesses, whose
acknowledge now rises a ``clk_vec`` cycle after the read data is taken, and
did not trace it access by access. The power figure is the workload's
("Haro-FCM specification, Clock gating of release 1.3"): a pattern that
keeps more registers changing takes more, up to about release 1.2's figure
with every gate open. The block holds 2,200 pF of decap
cells in its free rows ("Haro-FCM specification, Power grid and
manufacturability rules"). It holds the same 288 spare cells in 24
clusters at the same cluster centres as release 1.3 ("Spare cells"),
placed anew with the rest.

Spare cells
-----------

The block holds 288 spare cells in 24 clusters of 12, for a later fix in
the metal layers only. Each cluster has two ``sg13g2_nand2_1``, one
``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_mux2_1`` and ``sg13g2_xor2_1``, two
``sg13g2_inv_1``, one ``sg13g2_buf_2`` and one scan flop
(``sg13g2_sdfrbpq_1``), with four ``sg13g2_tielo`` cells. Every input is
tied low, the flops' clock and reset included, and every output is open.
Their instances are named ``spare_cNN_TYPE_K`` and their ties
``spare_cNN_tie_K``, so the chip's own checks can leave them out, and they
are in no scan chain. ``make spare-cells`` lists them with their cluster
places.

Reserved Metal5 tracks
----------------------

One Metal5 track in four is kept free of block wiring and grid across the
whole block, for the chip's vector bus. Metal5 is horizontal at the
technology LEF's 0.42 um pitch, so the reserved tracks lie at
y = 1.68 k um from the block's origin, 795 of them inside the outline.

=================================== =======================================
item                                value
=================================== =======================================
reserved track pitch                1.68 um (4 x 0.42 um)
reserved track positions            y = 1.68 k um, k = 0 to 794
bus wire width                      0.20 um, centred on the track
block shapes on Metal5              at most 0.96 um wide, on window middles
spacing kept to a bus wire          at least 0.24 um
open band in the LEF abstract       0.31 um each side of the track centre
=================================== =======================================

In the abstract, Metal5 is blocked everywhere outside the open bands, and
the blockages are marked ``DESIGNRULEWIDTH 0.20``, so the chip's router
keeps only the 0.21 um minimum spacing to them. A bus on other positions
or with wider wires is not covered by the block's checks.

Host software
-------------

The chip's host must keep these rules ("Haro-FCM interface, Registers"):

- Write ``CLEAR`` before the first pattern after power-up, because reset
  does not clear the bitmap.
- From release 1.2 on, a pattern may end on any vector, a loop end
  included. The loops that end on the last vector close without a further
  vector, and ``STATUS.IDLE`` rises in the idle cycle that "Haro-FCM
  interface, Registers" gives (28 cycles after the last vector at ``pch_``
  with the default delays). Releases 1.0 and 1.1 need a plain ``NEXT``
  vector at the end of every pattern, or ``IDLE`` stays 0 and a ``CLEAR``
  waits.
- Send the next pattern once ``IDLE`` is 1 when more than two loops end on
  a pattern's last vector ("Haro-FCM interface, End of a pattern"), and
  end no pattern on more than 30 loops.
- Reset the register master with the agent: keep ``cfg_req`` low while
  ``rst_cfg_n`` is low and until it has risen, and hold ``rst_cfg_n`` low
  for at least three ``clk_cfg`` cycles ("Haro-FCM interface, Resets").
  An access acknowledged within three ``clk_cfg`` edges after ``rst_vec_n``
  falls was done before the vector reset, which then undid a write.
- Unload the bitmap once ``IDLE`` is 1. A ``BITMAP`` read during a pattern
  may answer with ``BUSY`` (bit 31) and bits 15:0 zero, and is then
  repeated.
- Put at most three vectors in a row that each end two loops while loops
  wait in the stack memory, where a vector between them that ends a single
  loop does not reset the count ("Haro-FCM interface, Sequencing field"
  gives the exact rule). A fourth leaves one cycle without a vector at
  ``pch_``, which moves the DUT's timing by a cycle, and sets the sticky
  ``STATUS`` bit 6, ``ISSUE_GAP``. The host reads ``STATUS`` after each
  pattern and clears the bit by writing 1.

Known limits
------------

=========================================== ===========================================
limit                                       figure
=========================================== ===========================================
longest pin round trip (``PIN_DELAY``)      24 cycles, 180 ns at 7.50 ns, 208.8 ns at 8.70 ns
open loops of two or more vectors           66, and the 67th sets ``STACK_OVERFLOW``
vectors ending two loops in a row           3 with loops in the stack memory, by the
                                            count rule of "Haro-FCM interface,
                                            Sequencing field"; each wait leaves one
                                            cycle without a vector and sets
                                            ``ISSUE_GAP``
record buffer                               512 records, then drops counted in
                                            ``RECORD_DROPS``
record count, fail counters                 65,535 a record, 16,777,215 a pin
loops ending on a pattern's last vector     30, with the next pattern sent once
                                            ``IDLE`` is 1 where more than two end there
cycles from a sampled pin to the taken exit 6, or 4 for a one-vector body (sign-26)
throughput                                  1 vector, compare, record and bitmap update
                                            a cycle (sign-26)
setup and hold slack at sign-off            0.204 ns at slow at 7.50 ns, 0.087 ns at fast (sign-26)
jumps and calls to another index            not built
=========================================== ===========================================

How the views were made
-----------------------

``make handoff RELEASE=1.6`` builds ``build/fix/handoff/`` from release
1.6's final routed database. The earlier releases' hand-off folders are
built at their own commits. ``MANIFEST.txt`` lists every file with its size
and sha256 and names the commit, marked dirty when tracked files differ
from it.

=================================== ===============================================
file                                use
=================================== ===============================================
``haro_fcm.def``, ``haro_fcm.odb``  routed database, as DEF and in the layout tool's own format
``haro_fcm.gds``                    merge into the chip layout
``haro_fcm.lef``                    chip floorplan and routing
``haro_fcm_slow_1p08V_125C.lib``,   chip timing, mode ``func``
``haro_fcm_fast_1p32V_m40C.lib``
``haro_fcm.v``                      chip netlist and gate-level simulation
``haro_fcm_*.spef``                 parasitics at the typical, max and min RC corners
``haro_fcm_func.sdc``,              the block's own constraints, as read on the layout
``haro_fcm_shift.sdc``
``rules.tcl``, ``settings.tcl``     the rule script as used, with its settings
``compliance.csv``                  this database's rule counts
``compliance_runs.csv``             the rule counts of every recorded run
``port_timing.txt``,                the two view checks below
``lef_check.txt``
=================================== ===============================================

Parasitics
~~~~~~~~~~

The kit ships one set of extraction rules. We extract the nominal corner
with them in OpenROAD, with the technology LEF's via resistance, and write
the max RC corner (slow) with the capacitance scaled by 1.12 and the min
RC corner (fast) by 0.88, resistance unchanged. That is
how sign-off builds its RC corners, and our three files hold the same
values as its own, line for line but the date (handoff-2, on release 1.0's
layout). Neither scales
the resistance. The layout tool's own extraction gave 3%
more capacitance in total, so it is not used for the views.

Liberty
~~~~~~~

Each corner's view is written by the layout tool in a session of its own,
from the SPEF of its RC corner and the ``func`` constraints without
``set_driving_cell``. The view holds the port arcs, pin loads and limits of
mode ``func`` with ``scan_mode`` at 0. It leaves out the following, which
the chip constrains itself:

- The reset ports' maximum delay and their missing hold check. The view
  gives ``rst_vec_n`` and ``rst_cfg_n`` setup arcs against the clocks
  instead. The chip constrains them as under "Resets".
- The crossings between ``clk_vec`` and ``clk_cfg``, which lie inside the
  block. The chip declares the two clocks asynchronous at the block.
- Every other exception of the block's constraints, and mode ``shift``.
  For scan the chip times the block from its netlist and SPEF with
  ``haro_fcm_shift.sdc``, or keeps 10 ns in and out on the 40 ns clocks.

Checks
~~~~~~

``make views-check`` runs two checks of our own, each first on a copy with
known faults, which it must reject.

- The LEF abstract is read back with the technology LEF against the routed
  DEF. All 340 pins match the DEF shape for shape, Metal1 to Metal4 are
  blocked over the whole die, the 795 reserved tracks are open with their
  spacing and the windows between them blocked, and TopMetal2 is empty.
- The port timing of the Liberty views is compared with the routed
  netlist and its SPEF, both in the wrapper with the block's port
  constraints. All 1,176 figures agree within the larger of 20 ps and 2%
  of the path; the largest difference is 15.8 ps, on the hold of
  ``vec_data[62]`` at slow. The check still allows, on the safe side
  only, the larger differences of 25 to 60 ps that earlier releases had on
  the hold of ``vec_valid``, ``vec_data``, ``vec_addr`` and ``cfg_req``.
