Release 1.2
===========

Release 1.2 is commit a838076. It is the first functional change to the
released block: a loop that ends on the last streamed vector now closes
without a further fetch, so a pattern that ends on a loop end reaches
``IDLE`` and a waiting ``CLEAR`` runs ("Haro-FCM interface, End of a
pattern"). The change is a functional ECO on release 1.1's routed database
(``runs/functional-eco.rst``), with release 1.1's RTL, testbench and flow
left as they were, so that make still builds release 1.1 first.

The release runs were made in a clean clone of commit a838076, with the
locked limits beside it, and four threads (eight for sign-off and the
detailed route):

- run sign-15 and sign-16: ``make signoff`` (64 minutes, exit 0). It rebuilt
  release 1.1 to GDS and views, signed it off with
  ``signoff/haro_fcm.toml`` (sign-15), then derived and applied the ECO and
  signed release 1.2 off with ``signoff/haro_fcm_eco1.toml`` (sign-16),
  and ran every own check on both layouts;
- run release-3: ``signoff run signoff/haro_fcm_eco1.toml --release``
  (11 minutes, exit 0);
- run handoff-5: ``make handoff RELEASE=1.2`` (4 seconds on the views that make signoff had built, exit 0), after
  which ``git status`` listed no changed file.

Results
-------

Every step of ``make signoff`` passed for both releases
(``build/project_checks/steps.txt``)::

    PASS 1.1 release-layout ... PASS 1.1 release-eq        (12 steps)
    PASS 1.2 release-layout ... PASS 1.2 release-eq        (12 steps)

The two sign-off runs ended::

    SIGNOFF PASS haro_fcm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS haro_fcm_eco1: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1's final DEF from sign-15 is byte for byte that of sign-12,
release 1.1's own clean run, and release 1.2's is that of sign-14.
Sign-16 compared its figures with release 1.2's row in ``runs/signoff.csv``
(run sign-14, the same layout byte for byte) and passed its record check;
sign-15 did the same against release 1.1's row. Release 1.2's bench ran
its 12 runs on the patched RTL and on both netlists with 99.4% of lines
(808 of 813) and 99.1% of branches (320 of 323) covered, and caught 30 of
30 mutants and 18 of 20 in control logic (survivors 101 and 106). The own
checks on release 1.2's layout gave:

- scan shift through all eight chains, chain 3 with the new register at
  870 registers;
- ``clk_vec`` insertion 1.675 ns at slow and 0.736 ns at fast, skew 0.261
  and 0.151 ns (release 1.1: 1.649, 0.723, 0.235 and 0.140 ns), over 6,083
  registers;
- rule counts 0, 0, 0; every port and slice register within its limit
  (median ``pch_`` port 25.2 um); no SRAM connection across a macro;
- the LEF abstract and port-timing checks of the hand-off views passing;
- the routed netlist equal to the patched RTL (``make eco1-eq``).

The release run ended ``SIGNOFF PASS haro_fcm_eco1: 31 passed; not
applicable: rebuilt, levels, faults`` with nothing pending, and the hand-off
manifest reads::

    commit a838076010b60a1abb697bd702e13c2a04c39453 clean

Against release 1.1's hand-off folder (run handoff-4), the LEF abstract and
both SDC views are the same byte for byte, so pins, outline, blockages and
constraints are unchanged. The netlist, the SPEF of each RC corner, the
GDS, the DEF and the database are new. The two Liberty views were written
again: every port arc is within 0.5 ps of release 1.1's, and the clock
pin's late insertion grows by 28.4 ps at slow (1.664 to 1.693 ns) and
14.1 ps at fast, from the one clock leaf that the new register joined and
the wires routed again beside the clock tree.

Before and after
----------------

Release 1.1's figures are those of sign-15 and release 1.2's those of
sign-16, both from the clean clone, made by ``scripts/release_compare.py``.
The setup and hold rows are sign-off's, over all paths of each mode at each
corner.

================================================ ======================== ========================
figure                                           1.1 (sign-15)            1.2 (sign-16)
================================================ ======================== ========================
setup slack, func, slow (ns)                     1.242                    0.521
setup slack, func, typical (ns)                  2.506                    2.503
setup slack, func, fast (ns)                     3.072                    3.070
setup slack, shift, slow (ns)                    6.781                    6.771
setup slack, shift, typical (ns)                 8.012                    8.007
setup slack, shift, fast (ns)                    8.699                    8.680
hold slack, func, slow (ns)                      0.254                    0.254
hold slack, func, typical (ns)                   0.153                    0.153
hold slack, func, fast (ns)                      0.085                    0.085
hold slack, shift, slow (ns)                     0.254                    0.254
hold slack, shift, typical (ns)                  0.153                    0.153
hold slack, shift, fast (ns)                     0.085                    0.085
worst pch\_ setup slack, slow (ns)               4.149                    4.144
worst pch\_ hold slack, fast (ns)                0.126                    0.124
clock to output over the 16 pins, slow view (ns) 0.257 (2.096 to 2.353)   0.257 (2.096 to 2.353)
input setup over the 16 pins, slow view (ns)     0.093 (-0.375 to -0.281) 0.093 (-0.375 to -0.281)
input hold over the 16 pins, slow view (ns)      0.105 (0.628 to 0.733)   0.105 (0.628 to 0.733)
clock to output over the 16 pins, fast view (ns) 0.084 (0.880 to 0.964)   0.084 (0.880 to 0.964)
input setup over the 16 pins, fast view (ns)     0.047 (-0.170 to -0.123) 0.047 (-0.170 to -0.123)
input hold over the 16 pins, fast view (ns)      0.048 (0.265 to 0.313)   0.048 (0.265 to 0.313)
wire length (mm)                                 2393.1                   2504.9
logic cells                                      27,924                   28,098
placed cells                                     36,776                   37,048
repair buffers (rebuffer)                        3,344                    3,464
power (mW)                                       41.3                     41.5
IR drop (%)                                      0.148                    0.148
rule counts (trunks/padding/tracks)              0/0/0                    0/0/0
DRC violations                                   0                        0
LVS                                              pass                     pass
verdict                                          PASS                     PASS
cells added                                      -                        425
cells removed                                    -                        153
cells resized                                    -                        0
cells moved                                      -                        0
nets rerouted                                    -                        1,025
================================================ ======================== ========================

Setup at slow fell by 0.721 ns, to 0.521 ns. The worst paths now run from
the fetch state through release 1.1's decision logic into the close's new
gates and end at the fetch index and expected address, which release 1.1
had placed for its own logic. Hold is unchanged, because the ECO adds no
path that ends at a macro, and the pins' arcs in the Liberty views are
those of release 1.1. The wire grew by 112 mm: every net that the change
touched lost its wire and was routed again from a fresh global route, and
the router moved nets round them. Power rose by 0.2 mW.

The frozen check of sign-16 compared the final layout with release 1.1's
final DEF::

    PASS  frozen       10 of 10 items passed, 157 s
            note: clock_tree: frozen.except allows 1 changes
    ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
    clock_tree 0 changes, layer/TopVia1, TopMetal1, TopVia2, TopMetal2 0 changes,
    listed: 0 frozen.except names that match no change
    cells_added 425, cells_removed 153, cells_resized 0, cells_moved 0, nets_rerouted 1025

It keeps ``ports``, ``pins``, ``pin_order``, ``outline``, the layers above
signal routing (``TopVia1`` to ``TopMetal2``) and ``clock_tree``, with the
new register ``u_seq.closed`` as its one exception, a new sink on an
existing leaf. Left out, with their reasons: ``logic`` and ``netlist``,
because the change adds gates, a register and new connections;
``placement``, because 153 cells are swept and its exceptions would have
to name each of them, so the goal ``cells_moved`` of 0 holds every other
cell in place instead; ``base_layers``, because new cells go where fill
and decap were taken out.

What was not run
----------------

- The kit's extra DRC rules: the release run leaves them out, as it does
  for any design over 10,000 cells. Sign-16 and sign-14 ran them.
- The test ``counter_top`` ran on the patched RTL only, not on the ECO's
  netlist.
- No directed test covers design review findings E8, E11 and E13, and the
  interface leaves open the cycles before an outer loop's next pass where
  four to 30 loops end on a pattern's last vector.
- Control mutant 101 survives (see the README's status).
