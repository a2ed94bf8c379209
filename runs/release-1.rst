Release 1.0
===========

Release 1.0 is commit 8a4966c. From a clean clone of it, with the locked
limits beside it, we ran in turn ``make signoff NUM_CORES=4`` (run
sign-10), ``signoff run signoff/haro_fcm.toml --release --out
build/signoff/release -j 8`` (run release-1) and ``make handoff
NUM_CORES=4`` (run handoff-3). They took 28.7 minutes, 11.2 minutes and
7 seconds.

Sign-10 compared its figures with those that sign-9 recorded for the same
layout, and every own check passed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS haro_fcm: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS signoff-run
    PASS scan-shift-final
    PASS reset-xcheck
    PASS clock-latency
    PASS record-rules
    PASS check-floorplan
    PASS strip-detour
    PASS views-check

The release run holds the same checks to the release bars, with nothing on
the pending list::

    PASS  drc          3 of 3 items passed, 608 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS haro_fcm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are sign-9's to the last digit: setup 1.394 ns at slow, hold
0.076 ns at fast, 41.1 mW, 28,880 synthesized cells, 2.366 m of wire. The
hand-off folder holds the 18 files of the manifest::

    handoff_manifest: 18 files from commit 8a4966c955b6 (dirty) in build/handoff/MANIFEST.txt

Its DEF, database, LEF, netlist, Liberty and SDC files have the same
sha256 as handoff-2's from sign-9. The GDS and the SPEF differ only in
their time stamps, and the rule counts only in the commit they name.

Not met or not checked
----------------------

- The manifest marks the tree dirty, because the rule count of
  ``make signoff`` appends its row to ``runs/rules.csv``, a tracked file.
  No other file differed from the commit.
- The release run leaves out the kit's extra DRC rules, as it does for
  every design over 10,000 cells. Sign-9 and sign-10 ran them and passed.
- ``faults`` and ``rebuilt`` have nothing to judge, since the
  configuration lists no planted fault and no committed view.
