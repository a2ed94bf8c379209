Hand-off views and their checks
===============================

Run handoff-1 was ``make handoff NUM_CORES=2 VIEWS_AFTER=`` at commit
f3521f2, on a copy of the final DEF, GDS, netlist and database of run
base-1 (``make final`` at commit 6422210, from the RTL and flow of run
sign-6). It wrote the views, ran both view checks with their fault cases,
counted the rules and wrote the manifest in 1 min 8 s::

    record_rules: handoff at f3521f2: clock_trunks 0, padding 0, reserved_tracks 0
    handoff_manifest: 18 files from commit f3521f2d37af (clean) in build/handoff/MANIFEST.txt

Beside it we ran sign-off's slack check alone on base-1's DEF. It passed
with the setup and hold slack of sign-6, and its output folder gave us
sign-off's own parasitics to compare with::

    PASS  slack        39 of 39 items passed, 173 s
    figures: period_ns=8.7 setup_slack_ns=0.67254 hold_slack_ns=0.06869

Parasitics
----------

The views' SPEF came from the layout tool's extraction, with the
capacitance scaled for the max and min RC corners. Against sign-off's
files, which OpenROAD extracts with the same rules of the kit, it held
3.1% more capacitance in total, 6.5% more on the median net and 28% more
on one net in twenty, and 0.4% less resistance. The capacitance scaling
itself was already sign-off's (1.12 at max RC, 0.88 at min RC, resistance
unchanged). The kit's flow has one extraction rule set and no RC settings
by corner.

The views now extract in OpenROAD, as sign-off does, and write the
typical, max and min RC corners. All three hold the same values as
sign-off's files, net for net.

Port timing of the Liberty views
--------------------------------

``scripts/port_timing_compare.tcl`` times a wrapper of ``haro_fcm`` in
OpenSTA with the project's functional constraints on the wrapper's ports,
once with the Liberty view and once with the routed netlist and its SPEF,
at each corner. Both read the constraints as before the clock tree, so
the budgets count from the clock ports in both. It compares, port by port,
the setup and hold slack of every input, the early and late arrival of
every output, and the earliest and latest clock arrival. A difference may
reach the larger of 20 ps and 2% of the path inside the block.

Two faults of the comparison itself showed up on the way. Read with
``read_spef -path``, the block's SPEF left the nets on its ports without
wire in the wrapper (``frec_data[20]`` lost 0.029 pF), and outputs read
up to 190 ps late in the view. The script now renames the block's SPEF
into the wrapper's own, and fails on a timed port whose net has no wire.
The view's clock tree arcs are nominal and the timer derates no internal
clock latency, so the clock figures are compared with the derates off.
Both runs keep them for everything else, since the view's setup and hold
arcs hold the block's 5% derate and its delay arcs take the chip's.

Handoff-1's table, largest difference of each interface::

    corner ports    figure           worst port        diff (ns)  path (ns)  share  over listed
    slow   pch_     output_late      pch_mask[3]         +0.0056     2.5271   0.2%     0      0
    slow   vec_     setup            vec_data[39]        +0.0022     0.5313   0.4%     0      0
    slow   vec_     hold             vec_valid           -0.0357     0.5324   6.7%     0      1
    slow   frec_    output_late      frec_data[5]        +0.0067     2.8332   0.2%     0      0
    slow   cfg_     hold             cfg_wdata[0]        -0.0114     0.4340   2.6%     0      0
    slow   clk_vec  insertion_late   clk_vec             +0.0037     1.7152   0.2%     0      0
    fast   vec_     hold             vec_valid           -0.0163     0.2101   7.8%     0      0
    fast   cfg_     hold             cfg_wdata[0]        -0.0058     0.1594   3.6%     0      0
    fast   clk_vec  insertion_late   clk_vec             +0.0026     0.7191   0.4%     0      0
    port_timing: PASS, 1176 figures compared

The hold arc of ``vec_valid`` at slow is the one difference over the
allowance. The layout tool, which writes the view, times the path's
``sg13g2_a22oi_1`` at 75 ps where OpenSTA gives 104 ps at the same slew and
load, so the view asks 36 ps more hold than the netlist needs. We tried
writing the view with OpenROAD's own model writer instead. It missed by
up to 173 ps, with setup and hold both optimistic by about 0.1 ns as if
its check arcs carried no derate, so the layout tool stays and the
difference is listed in the script with a bound of 40 ps.

The allowance is the larger of 20 ps and 2%. At the stricter reading,
where 2% binds below 20 ps, 169 more figures would be over, all of them
hold arcs of ``vec_`` and ``cfg_`` inputs with inside paths of 0.14 to
0.55 ns. The view asks 8 to 11 ps more hold there at slow and 3 to 6 ps
at fast (16 ps on ``vec_valid``), which is on the safe side.

The fault case makes the clock-to-output tables of ``cfg_ack`` in the slow
view 50 ps later. The comparison rejected it::

    slow cfg_ack output_late: netlist 1.4317, Liberty view 1.4917, difference +0.0600 ns, allowed 0.0286
    slow cfg_ack output_early: netlist 1.2328, Liberty view 1.2857, difference +0.0529 ns, allowed 0.0247
    port_timing: FAIL, 2 of 588 figures differ between the Liberty view and the routed netlist by more than allowed

LEF abstract
------------

``scripts/check_lef_abstract.tcl`` reads the abstract with the technology
LEF and the routed DEF into one OpenROAD session::

    check_lef_abstract: outline: PASS
    check_lef_abstract: 340 layout pins, 340 abstract pins
    check_lef_abstract: pin_positions: PASS
    check_lef_abstract: lower_layers: PASS
    check_lef_abstract: 795 reserved Metal5 tracks, 795 windows between them
    check_lef_abstract: reserved_tracks: PASS
    check_lef_abstract: supply_pins: PASS
    check_lef_abstract: top_metal2: PASS
    check_lef_abstract: PASS

Its fault case moves ``cfg_ack`` by one site, cuts a 1 um gap into the
Metal3 blockage, blocks the reserved track at y = 168 um and adds a
TopMetal2 shape. The check named each of the four::

    check_lef_abstract: pin_positions: FAIL, 1 faults, first cfg_ack: abstract {Metal3 480 92300 1200 92500}, layout {Metal3 0 92300 720 92500}
    check_lef_abstract: lower_layers: FAIL, 1 faults, first Metal3 open at (993.580, 0.000) to (994.580, 1334.340)
    check_lef_abstract: reserved_tracks: FAIL, 2 faults, first Metal5 blockage 100.000 167.500 200.000 168.500 is not marked with the least width
    check_lef_abstract: top_metal2: FAIL, 1 faults, first 1 blockages on TopMetal2

Figures
-------

The "before" column is the views as commit 6422210 wrote them, on the same
layout, compared with the netlist on sign-off's parasitics.

=========================================== ================ =================
figure                                      before           handoff-1
=========================================== ================ =================
capacitance against sign-off's, total       +3.1%            equal
capacitance against sign-off's, median net  +6.5%            equal
resistance against sign-off's, total        -0.4%            equal
largest port difference, view to netlist    41 ps            36 ps (listed)
largest other difference                    40 ps            11 ps
figures over the allowance                  15               0, and 1 listed
LEF abstract check                          none             PASS
rule counts (trunks, padding, tracks)       0, 0, 0 (sign-6) 0, 0, 0
=========================================== ================ =================

The old view agreed with its own SPEF as closely as the new one does with
sign-off's, so the views were consistent before and only their parasitics
were off.

Reset ports, from the same netlist and slow SPEF with the block's
constraints::

    u_rst_vec.release_n$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    4.765    0.255    4.510 (MET)
    u_rst_cfg.meta$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    4.775    0.245    4.530 (MET)

Not checked
-----------

The comparison covers the ``pch_``, ``vec_``, ``frec_`` and ``cfg_`` ports
and both clocks in mode ``func``. The scan and reset ports, mode ``shift``
and the typical corner are not compared, and the view has no arcs for
``shift``. Power and IR drop were not run on base-1, so the integration
notes take them from sign-6. Only sign-off's slack check ran on base-1,
not the whole sign-off. Base-1's RTL does not yet hold the ``ISSUE_GAP``
status bit that the integration notes describe. The final closure will
change the layout, and ``make handoff`` then builds and checks everything
again from the new database.

Run handoff-2
-------------

Run handoff-2 was ``make handoff NUM_CORES=4`` in the clean checkout of
commit 7414368 right after run sign-9 had signed that layout off, so the
views come from the routed database with the 200 um loop-buffer channel,
the decap and the RTL with ``STATUS.ISSUE_GAP``. It took 8 s on top of the
views that ``make signoff`` had already built and checked::

    handoff_manifest: 18 files from commit 74143683a1ef (dirty) in build/handoff/MANIFEST.txt

The tree was dirty only in ``runs/signoff.csv`` and ``runs/rules.csv``,
which the recording sign-off and the rule count write. The pins are the
same as handoff-1's, position for position. The LEF check passed on all
its items (340 pins, 795 reserved tracks open). The slow and fast SPEF
equal sign-off's parasitics of sign-9 line for line but the date. The
port-timing comparison passed with 1,176 figures, the listed ``vec_valid``
hold at slow at 36 ps again and the largest other difference 18 ps
(``vec_valid`` hold at fast, within its 20 ps). The clock pins' earliest
and latest arrival in the view agree with the netlist within 7 ps.
