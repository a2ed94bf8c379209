Clock gates and the kit's dont_use flag
=======================================

Every clock gate of the design is an instance of ``sg13g2_slgcp_1``, placed
by ``fcm_clock_gate``. The kit's Liberty marks that cell ``dont_use`` (and
``dont_touch``) at every corner, and marks the plain gate
``sg13g2_lgcp_1`` ``dont_use`` as well. This record gives the reason we
use the cell anyway, what sign-off times on it, and what the flag leaves
open. The figures come from the layout of run base-1 (``make final`` at
commit 6422210). We rebuilt it in a build folder of our own, where the
clock tree database came out the same byte for byte and every stage
printed the same figures, and ran
``signoff run signoff/haro_fcm.toml --only slack -j 3`` on it. The RTL has
changed since, but not its clock gates.

Why this cell
-------------

The gated registers are scan flops in the chains, so in ``shift`` their
clock must run whatever the functional enable says. ``sg13g2_slgcp_1``
has a test enable (SCE) that the top ties to ``scan_en``, and its latch
opens on GATE or SCE. The plain ``sg13g2_lgcp_1`` has no test enable, so it
would need an OR gate ahead of GATE and would still be a flagged cell. A
latch and an AND gate from unflagged cells would do the same job, but the
timer would then have to infer the gating checks on the AND gate instead
of reading the cell's own setup and hold tables, and the latch and the gate
could be placed apart.

The synthesis script keeps the instances with ``dont_touch``, and the
layout stages list the cell among the cells that repair may not use. The
routed database holds the 51 gates of the RTL.

Gates and registers
-------------------

The counts are taken from base-1's routed database, following each
gate's output through the clock tree's buffers to the registers.

=============================================== ===== ======================= =========
gate                                            count registers behind each   registers
=============================================== ===== ======================= =========
``gen_pin[p].u_pin.u_line_gate`` (pin slices)   16    48 (expectation slots)  768
``u_fail_align.gen_tag[i].u_gate`` (tag ring)   26    32 (tag entry)          832
``u_regs.gen_loop_count[k].u_gate``             8     16 (``LOOP_COUNT``)     128
``u_frec_out.u_load_gate``                      1     56 (record register)    56
total                                           51                            1,784
=============================================== ===== ======================= =========

The ``clk_vec`` tree has 6,080 sinks, so 29% of its registers sit behind
a gate.

What sign-off times
-------------------

The cell's Liberty gives setup and hold checks of GATE and SCE against the
rising edge of CLK. OpenSTA treats them as ordinary setup and hold checks
of the cell, so sign-off reports them among its setup and hold items and
lists no separate gating item for this design.
The worst slack at the 51 gates, from sign-off's timing facts for base-1:

======== ====== ====== ====================== ============================================================
mode     corner check  worst slack            pin, from
======== ====== ====== ====================== ============================================================
func     slow   setup  2.550 ns (GATE)        ``u_fail_align.gen_tag[25].u_gate``, from ``cycle_slot[3]``
func     slow   setup  3.671 ns (SCE)         ``u_frec_out.u_load_gate``, from ``scan_en``
func     slow   hold   1.018 ns (GATE)        ``u_frec_out.u_load_gate``, from ``frec_ready``
func     slow   hold   1.369 ns (SCE)         ``gen_pin[0].u_pin.u_line_gate``, from ``scan_en``
func     fast   setup  3.563 ns (GATE)        ``u_frec_out.u_load_gate``, from ``frec_ready``
func     fast   setup  5.252 ns (SCE)         ``u_frec_out.u_load_gate``, from ``scan_en``
func     fast   hold   0.365 ns (GATE)        ``u_frec_out.u_load_gate``, from ``frec_ready``
func     fast   hold   0.512 ns (SCE)         ``gen_pin[0].u_pin.u_line_gate``, from ``scan_en``
shift    slow   setup  7.457 ns (SCE)         ``u_frec_out.u_load_gate``, from ``scan_en``
======== ====== ====== ====================== ============================================================

In ``shift`` the hold figures equal those of ``func``, and GATE has over
33 ns of setup slack. The block as a whole had 0.673 ns of setup slack
(func, slow) and 0.069 ns of hold slack (func, fast) in the same run, so
the gates are far from limiting.

What the flag leaves open
-------------------------

The Liberty gives no reason. Neither cell carries a comment or any
attribute beside ``dont_use`` that explains it, and the kit's release
notes and the cell datasheets (``sg13g2_stdcell_*.pdf``) list both cells
with their timing and say nothing of the flag. The same flag sits on the
fill, decap and antenna cells, on ``sg13g2_sighold`` and on
``sg13g2_sdfbbp_1``, which the release notes call obsolete. So we do not
know whether the flag only keeps synthesis from mapping logic onto an
integrated clock gate, which would be harmless for a gate placed by hand,
or marks a fault in the cell's layout, netlist or timing tables.

What we have seen is that the cell's layout passed the kit's DRC and LVS
in the full sign-off (run sign-6, with the same 51 instances), that the
four-state reset simulation runs the kit's own Verilog model of the cell
and the scan shift simulation a model written from its Liberty state
table, and that its timing tables cover every corner. Not checked: a
transistor-level simulation of the cell against its Liberty tables, and
any statement from the kit's maintainers.
