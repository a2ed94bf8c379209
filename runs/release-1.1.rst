Release 1.1
===========

Release 1.1 is commit cf4299b, a layout revision of release 1.0 (commit
8a4966c) with the same RTL, outline, macro places, pins and locked limits.
From a clean clone of it, with the locked limits beside it, we ran in turn
``make signoff NUM_CORES=4`` (run sign-12), ``signoff run
signoff/haro_fcm.toml --release --out build/signoff/release -j 8`` (run
release-2) and ``make handoff NUM_CORES=4`` (run handoff-4). They took
29.4 minutes, 10.4 minutes and 6 seconds. What changed, and why, is in
``runs/ports-and-slices.rst``.

Sign-12 compared its figures with those recorded for release 1.0's layout
(sign-9), and every own check passed, the new port and slice placement
check and the counter test included::

    PASS  drc          3 of 3 items passed, 1376 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS haro_fcm: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS signoff-run
    PASS scan-shift-final
    PASS reset-xcheck
    PASS counter-top
    PASS clock-latency
    PASS record-rules
    PASS check-floorplan
    PASS port-placement-final
    PASS strip-detour
    PASS views-check

    counter_top: PASS in 209 s
    record_rules: signoff at cf4299b: clock_trunks 0, padding 0, reserved_tracks 0
    port_placement: pch_      81 ports, to their register median 25.2 um, worst 36.0 um (pch_cmp_lo[7] ...), limit 60 um
    port_placement: vec_      90 ports, to their register median 22.8 um, worst 34.6 um (vec_data[57] ...), limit 60 um
    port_placement: frec_     58 ports, to their register median 476.2 um, worst 734.2 um (frec_data[0] ...), limit 750 um
    port_placement: cfg_      63 ports, to their register median 12.7 um, worst 29.0 um (cfg_addr[6] ...), limit 60 um
    port_placement: constant   8 ports, to their register median 21.5 um, worst 27.0 um (frec_data[63] ...), limit 30 um
    strip_detour: 0 connections have ends on both sides of a macro

The release run holds the same checks to the release bars, with nothing on
the pending list. As for any release over 10,000 cells, it leaves out the
kit's extra DRC rules, which sign-12 ran::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS haro_fcm: 30 passed; not applicable: frozen, rebuilt, levels, faults

After the three runs ``git status`` showed no changed tracked file, and
the hand-off manifest names the commit clean::

    commit cf4299b9a7ce58b179c2da0918a2c69d06b516c2 clean

Sign-12's figures and final DEF and Liberty views equal those of the
earlier run sign-11 on the same flow, but for the bench's run time.

Against release 1.0
-------------------

The table compares sign-12 with sign-10, the ``make signoff`` of release
1.0, as ``scripts/release_compare.py`` prints it from the two build
folders. The spreads are over the 48 clock-to-output arcs of
``pch_exp_lo``, ``pch_exp_hi`` and ``pch_mask`` and over the 32 setup or
hold arcs of ``pch_cmp_lo`` and ``pch_cmp_hi`` in the Liberty views.

================================================ ======================== ========================
figure                                           sign-10 (1.0)            sign-12 (1.1)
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

The pins' arcs are now alike, and the worst ``pch_`` slack rose by
0.58 ns at slow. Setup slack fell by 0.152 ns, on the record buffer's read
into its DOUT registers, because the SRAM clock pins no longer arrive
ahead of the registers (``runs/ports-and-slices.rst``). That is within
the record check's 2% of the period. After these runs, run record-1
(``signoff run signoff/haro_fcm.toml --record --out build/signoff/record
-j 8`` in the same clone, 27 minutes, SIGNOFF PASS with 29 checks) wrote
this layout's figures to ``runs/signoff.csv``, which later runs are
compared with::

    N/A   record       18 figures were written to runs/signoff.csv, not compared

The placed cells rose by 151, counted by instance name in the final DEFs: 148
more clock tree buffers, 249 more hold delay cells, 214 fewer repair
buffers and 100 fewer port buffers, with the logic cells unchanged. The rule row of sign-12 was copied from
``build/project_checks/rules.csv`` into ``runs/rules.csv``.

What was not run
----------------

- The counter test ran on the RTL only, not on the netlists.
- CI (``.ci/run``) passed 8 of 8 steps on a clean clone of cf4299b in
  4.2 minutes. It runs the port and slice placement check on the placed
  layout, not the counter test.
