Release 1.4
===========

Release 1.4 is commit e5c3816. It is release 1.3 with its testbench
opened again to close the gaps that release 1.3's records listed, and with
the one functional fault that a new test found fixed by a metal-only ECO on
release 1.3's routed database. The work is recorded in
``runs/verification-closure.rst`` and the ECO in ``runs/metal-eco.rst``.

The release runs were made in a clean clone of commit e5c3816, with the
locked limits beside it, and four threads (eight for sign-off):

- runs sign-22 and sign-23: ``make signoff`` (80 minutes, exit 0). It rebuilt
  release 1.1's layout, release 1.2's ECO on it (the start of release
  1.3's frozen table) and release 1.3 from synthesis, signed release 1.3
  off with ``signoff/haro_fcm_pwr.toml`` (sign-22), applied release 1.4's
  ECO to release 1.3's routed database, signed it off with
  ``signoff/haro_fcm_ver.toml`` (sign-23), and ran every own check on both
  layouts;
- run release-5: ``signoff run signoff/haro_fcm_ver.toml --release``
  (21 minutes on six jobs, started beside ``make signoff`` once release 1.4's
  layout was built, exit 0);
- run handoff-7: ``make handoff RELEASE=1.4`` (on the views that make
  signoff had built, exit 0), after which ``git status`` listed no changed
  file;
- CI (``.ci/run``) in a second clean clone of the same commit, beside
  ``make signoff``: 11 steps passed, none failed, in 23 minutes.

Results
-------

Every step of ``make signoff`` passed (``build/project_checks/steps.txt``)::

    PASS 1.2 eco1-final
    PASS 1.3 release-layout ... PASS 1.3 spare-cells        (13 steps)
    PASS 1.4 release-layout ... PASS 1.4 ver-netlist-test   (15 steps)

The two sign-off runs ended::

    SIGNOFF PASS haro_fcm_pwr: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS haro_fcm_ver: 31 passed; not applicable: rebuilt, levels, faults

and the release run ended ``SIGNOFF PASS haro_fcm_ver: 31 passed``, with
nothing pending. Release 1.4's own checks printed, among the rest::

    bench_faults: harmless MISSED, fold passed on the faulty copy (a comment changed, nothing else)
    bench_faults: PASS, 14 faults caught
    netlist_test: release-1.3 PASS, tests replay_addr,stack_spill fail as they should on .../build/pwr/final/haro_fcm.v
    netlist_test: release-1.4 PASS, tests replay_addr,stack_spill pass as they should on build/ver/final/haro_fcm.v
    spare_cells: 0 of the 0 spares that the ECO uses found, exactly 288 free spares wanted (288 placed)
    clock_latency: fast: insertion 0.764 ns (limit 2.700), mean 0.709 ns, skew 0.122 ns (limit 0.600) over 6083 registers
    counter_top: PASS in 230 s

Release 1.3's final DEF from sign-22 is byte for byte that of sign-17 and
sign-21. Release 1.4's final DEF from sign-23 is byte for byte that of run
ver-3 in the work area, whose figures are release 1.4's row in
``runs/signoff.csv``, and sign-23 passed its record check against it. Its
``[frozen]`` check found no change in the base layers, ports, pins, pin
order, outline and clock tree against release 1.3's final layout, and the
goals held: 0 cells added, removed or moved and 2 nets routed again. The
LEF abstract, both SDC views and both Liberty views that sign-23's build
wrote are the same byte for byte as release 1.3's, and the netlist differs
in the two moved pins.

Sign-off's RTL comparison
-------------------------

``make RELEASE=1.4 ver-eq`` proves release 1.4's routed netlist equal to
the fixed RTL in full, every output and SRAM input from reset. Sign-off's
own ``rtl`` check compares the RTL with ``files.synth``, and in one clean
``make signoff`` of commit 7fd42ed it ended for release 1.4, and not for
release 1.3, with::

    note: not a full proof: 1 of 20433 compare points rest on 20000 random cycles (u_seq.queue_index[0][0])

The note was not seen again. The same check run alone on a build of commit
7fd42ed, once with four jobs and once with two, and in release 1.5's runs
grade-1, grade-3, sign-24 and sign-25, proved every point, with none left to random cycles. That
rerun counted 20,423 compare points (148 outputs, 6,167 register next
states, 6,135 clocks, 6,135 resets and 1,838 macro inputs), ten fewer than
the note's. ``u_seq.queue_index[0][0]`` is bit 0 of the index held in the
write-queue entry of the even loop-buffer macro. It has no reset and only
ever loads 0. Its logic is the same cell for cell in release 1.3's and
release 1.4's routed netlists, which differ only in the ECO's two pins,
and the fix to ``push_leaves`` reaches only the stack levels, the stack
memory and their refill state. So the fix does not explain the note, and
its cause is not known. ``ver-eq`` covers the register through the loop
buffer's enables, addresses and read data, which it steers.

Release 1.3 against release 1.4
-------------------------------

Both columns come from the same clean build, sign-22 for release 1.3 and
sign-23 for release 1.4.

======================================== ======================== ========================
figure                                   release 1.3 (sign-22)    release 1.4 (sign-23)
======================================== ======================== ========================
testbench runs, tests in them            12, 21                   12, 28
bench time of the 12 runs on the RTL     12.0 s                   13.3 s
fault copies each new check rejects      none                     14 (``bench-faults``)
lines covered                            871 of 879 (99.1%)       832 of 832 (100%), 875 of
                                                                  879 (99.5%) without the
                                                                  exclusions (run cov-raw)
branches covered                         351 of 372 (94.4%)       334 of 334 (100%), 354 of
                                                                  372 (95.2%) without the
                                                                  exclusions
coverage exclusions                      none                     18 branches, each with its
                                                                  reason
mutants caught, all                      28 of 30                 28 of 30
mutants caught, control                  18 of 20                 19 of 20
surviving mutants                        19, 33, 104, 109         19, 33, 108
cells added, removed, moved              rebuilt from synthesis   0, 0, 0
nets routed again                        rebuilt from synthesis   2
spare cells free                         288                      288
setup slack, ``func``, slow              1.134 ns                 1.134 ns
hold slack, fast                         0.080 ns                 0.080 ns
power on the workload                    27.81 mW                 27.80 mW
wire                                     2,495.01 mm              2,495.01 mm
static IR drop                           0.135%                   0.135%
logic cells in files.synth               29,855                   29,738
rules, DRC, LVS                          0/0/0, clean, clean      0/0/0, clean, clean
======================================== ======================== ========================

The bench's time is sign-off's own figure for the 12 runs on the RTL. The
power differs because the power-on reset now comes six cycles later, with
the workload's traffic unchanged, so the activity window is not the same.

Not run
-------

- No scan pattern or scan coverage figure was computed, as in earlier
  releases.
- The two surviving mutants' proofs are undecided (``make mutant-proofs``
  was not part of ``make signoff``; its runs are in
  ``runs/verification-closure.rst``).
- ``make counter-top-mutant`` was run on release 1.3's RTL in the work
  area, not in the clean clone.
