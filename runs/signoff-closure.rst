Sign-off on the fixed outline
============================

Run sign-9 was ``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` from a
clean clone of commit 7414368, with the locked limits beside it. That
commit holds the 200 um loop-buffer channel and its placement steps
(``runs/loop-buffer-corner.rst``), the decap placed before the detailed
route (``runs/decap.rst``), the RTL with
``STATUS.ISSUE_GAP`` and the locked outline goals. The layout took about
one minute, the sign-off 22 minutes (10 of them in DRC), and the whole run
25.5 minutes::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1348 s
    PASS  lvs          13 of 13 items passed, 489 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS haro_fcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check of ``make signoff`` passed::

    PASS signoff-run
    PASS scan-shift-final
    PASS reset-xcheck
    PASS clock-latency
    PASS record-rules
    PASS check-floorplan
    PASS strip-detour
    PASS views-check

The goals are the outline fixed at freeze, die 1,988.16 x 1,334.34 um
(2,652,900 um²), within their bounds. LVS compared 144,390 instances, the
68,367 decap cells among them.

Results
-------

================================== =============== ===============
figure                             sign-6          sign-9
================================== =============== ===============
setup, ``func``, slow              0.673 ns        1.394 ns
setup, ``shift``, slow             6.103 ns        6.905 ns
hold, fast                         0.069 ns        0.076 ns
``clk_vec`` insertion, slow / fast 1.709 / 0.712   1.487 / 0.654 ns
``clk_vec`` skew, slow / fast      0.233 / 0.082   0.238 / 0.146 ns
static IR drop                     0.127%          0.137%
power, workload                    41.0 mW         41.1 mW
logic cells (synthesized)          28,248 (29,240) 27,924 (28,880)
utilization, floorplan check       55.2%           55.2%
cell area by sign-off's count      58.2%           58.0%
wire length                        2.417 m         2.366 m
decap                              none            2,200 pF
SRAM connections across a macro    64              0
global-route edges short of tracks 18              0
DRC, LVS, rule counts              clean, 0, 0, 0  clean, 0, 0, 0
lines, branches covered            99.4%, 99.1%    99.4%, 99.1%
mutants, all and control           30/30, 19/20    30/30, 19/20
================================== =============== ===============

The worst setup path now runs from ``u_frbuf0``'s read port to the record
register of ``u_frec_out``, which is the east stack's own read path and
was not changed. The worst hold endpoint at fast is a bitmap SRAM data
pin. The insertion and skew are those of our clock script; sign-off's
clock check gave a port skew of 0.135 ns and a clock slew of 58.4 ps.

Not checked or left open
------------------------

- The sign-off command has no ``[[fault]]`` entries and no rebuilt views
  to compare, so ``faults`` and ``rebuilt`` are not applicable.
- The control mutant that survives (105) is the one of sign-6: pin 8's
  low counter half held as full.
- The open items of "Haro-FCM design review" (F1, the cycle without a
  vector at ``pch_``, kept as a pattern rule) stand as they are.
