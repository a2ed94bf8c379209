Synthesis runs
==============

Synthesis reads the RTL of ``design.json``, the slow-corner Liberty of the
cells and of the four SRAM masters, the technology and cell LEF and the
functional constraints, and keeps every register of the text by name and
polarity. ``make synth`` runs it and leaves the netlist, the cell and area
report and the estimated worst paths in ``build/synth``. The tool, its
settings and the log lines behind this record are in the tools folder.

First count and alignment depth
-------------------------------

The first synthesis of the full RTL, with ``ALIGN_DEPTH`` at its default
of 32, gave 34,966 cells, 7,201 of them registers, and met the clock by
0.08 ns on the synthesis estimate of the layout. That RTL was still being edited, so we repeated the count on a clean
checkout of commit 2febe18 and swept the depth there with
``make synth SYNTH_DIR=build/depthN SYNTH_PARAMETERS=ALIGN_DEPTH=N``. The
cell counts include the seven SRAM macros, and the cell area leaves their
0.829 mm² out. The slack is the synthesis estimate of the layout.

.. list-table::
   :header-rows: 1

   * - ``ALIGN_DEPTH``
     - cells
     - registers
     - cell area (mm²)
     - estimated slack (ns)
   * - 24
     - 29,950
     - 6,374
     - 0.524
     - 0.005
   * - 26
     - 32,049
     - 6,616
     - 0.550
     - 0.05
   * - 28
     - 32,919
     - 6,858
     - 0.569
     - 0.06
   * - 32
     - 35,162
     - 7,342
     - 0.606
     - 0.002
   * - 40
     - 40,174
     - 8,326
     - 0.690
     - 0.03

Depth 24 comes nearest the planned 30,000 cells, so the top's default
moved from 32 to 24 at commit 7266b4f. The block then absorbs a pin round
trip of up to 24 cycles (209 ns) in place of 278 ns, which is inside the
range the architects accept. The size check allows 90,000 logic cells and
passed at depth 32 (``signoff run --only size``, 34,959 cells counted).

Note that the cell area is larger than the architecture's 0.46 mm². At depth 32 the
placed design held 0.713 mm² of cells after the scan swap and the scan
enable tree, and the floorplan check read 66.8% on the 1,860 x 1,240 um
core against the 56% target. Depth 24 brings the synthesized area down by
0.08 mm², which is not enough on its own to reach 56% on that outline.

Worst paths
-----------

At commit 2febe18 and depth 32 every path that the estimate ranks last
starts in the sequencer's fetch select.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - estimated slack (ns)
   * - ``u_seq.s1_source[1]``
     - ``u_seq.s0_data[17]``
     - 0.002
   * - ``u_seq.s1_source[1]``
     - ``u_lbuf1.u_macro/A_WEN``
     - 0.029
   * - ``u_seq.s1_source[1]``
     - ``u_seq.level[2][31]``
     - 0.031
   * - ``frec_ready``
     - ``u_frec_out.rd_addr[8]``
     - 0.865
   * - ``vec_valid``
     - ``u_vec_in.input_entry[68]``
     - 0.955

The timer of the synthesis tool, with ideal clocks and wires by fan-out,
puts the DUT address rebuild last instead (``u_seq.fetch_addr[0]`` to
``u_seq.s0_expected[23]``, -0.17 ns, six endpoints below zero). After
placement the worst setup slack was -0.085 ns at ``u_seq.s0_data[2]``, and
the match path from ``gen_pin[11].u_pin.cmp_epoch`` to
``u_lbuf0.u_macro/A_ADDR[3]`` kept 1.97 ns. In the first run of the full
RTL the 24-bit fail counters of ``u_bitmap`` were built as ripple carries
and missed by 0.63 ns on that timer; the RTL changed since, and they no
longer show among the worst paths.

Equivalence and constraints
---------------------------

On the same checkout the synthesized netlist and the placed, scan-stitched
netlist (``build/pnr/2_place.v``) were both proved equal to the RTL, the
placed one in under a minute. The first attempts failed for three reasons,
each fixed in the job:

- The RTL can read past the end of arrays whose length is not a power of
  two (the 34 fail slots and tag entries of the fail alignment, and at
  first a five-entry list in the sequencer), which gives x in simulation.
  The reference lists such x values, and the job now treats them as
  don't-cares.
- Without the resets named, the checker found no relation between the
  registers and gave no answer. The job now holds both resets for four
  cycles.
- One run compared a netlist with RTL that had been edited after it was
  synthesized, and ran out of budget after 25 minutes. CI works on a clean
  checkout, so this can't happen there.

``signoff run --early`` passed its sdc, constrained and exceptions checks
on the synthesized netlist and on the placed DEF in both modes. The
crossings, structure, equiv and rtl checks passed on the placed netlist,
with the crossing and port entries now in ``signoff/haro_fcm.toml``. For
those four runs a scratch copy of the configuration named the placed DEF as
the final layout, since there is no routed one yet.

Not checked yet: hold (the synthesis tool does not time it), and anything
after placement.
