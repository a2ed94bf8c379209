Mutant 105 and the top of the fail counters
===========================================

Since run sign-6 the mutant check of sign-off has reported one control
mutant that no run catches::

    survivor 105 (control): rtl/fcm_bitmap.sv:327: u_bitmap.low_full[8] stuck at 1
    in 'low_full[p] && count_high[p] == 12'hFFF', in the logic of u_bitmap.count_up

With this mutant the hold condition of pin 8 no longer waits for the low
half, so ``FAIL_COUNT[8]`` stops at 0xFFF000 (16,773,120) instead of
counting on to 16,777,215 and holding there. The deepest count in the
bench was the ``records`` test, which takes every counter a little past
262,144. Nothing came near the last carry, so nothing could see the
difference.

The test
--------

We added the test ``counter_top``. It drives real fails through the pin
channel only, with every count checked over the register port against the
model at idle after each pattern. Even and odd pins are kept one fail apart
so that the carry of each half shows on its own, and all 16 counters are
read at every step.

========================================================= ============ ============
step                                                      even pins    odd pins
========================================================= ============ ============
4,095 fails on every pin                                  0x000FFF     0x000FFF
one fail on the even pins                                 0x001000     0x000FFF
one fail on every pin                                     0x001001     0x001000
255 passes of a 65,536-fail loop, then 57,342 fails       0xFFEFFF     0xFFEFFE
one fail on every pin                                     0xFFF000     0xFFEFFF
one fail on every pin                                     0xFFF001     0xFFF000
4,093 fails on every pin                                  0xFFFFFE     0xFFFFFD
one fail on every pin                                     0xFFFFFF     0xFFFFFE
five fails on every pin                                   0xFFFFFF     0xFFFFFF
``CLEAR``, then one fail on every pin                     1            1
========================================================= ============ ============

The bench also compares the model's counts with the values in this table,
so a pattern that does not do what it means to do is reported as a bench
error.

The top takes 16,777,215 fails, which is 16.8 million cycles and 146 ms of
``clk_vec``. In the sign-off bench's build the test ran for 180 s, against
about 6 s for all 12 runs of the bench today and the 40 s that sign-off
allows them together. The mutant check repeats the runs for every mutant,
and the netlist runs repeat them on both netlists from four starts. So
``counter_top`` is not among the runs in ``design.json`` and runs on its
own (``+test=counter_top``). The watchdog gives it 17,000,000 ``clk_vec``
cycles on top of the usual 3 ms.

No backdoor
-----------

A shorter test could deposit a count just below the top into
``u_bitmap``'s counters and fail only the last few thousand cycles. We
tried this in a scratch copy of the bench, writing ``count_low[8]`` and
``count_high[8]`` by hierarchical name. The design check of sign-off
rejects it::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 2 places where the bench reaches inside the design:
            tb/haro_fcm_tb.sv:2352 dut.u_bitmap, tb/haro_fcm_tb.sv:2353 dut.u_bitmap

The same bench also runs on the synthesized and routed netlists, which are
flat (a counter bit there is a net such as ``\u_bitmap.low_full[0]``), so a
name like ``dut.u_bitmap.count_low`` does not exist there. The committed
test therefore uses no backdoor, and every count comes from real fails.

Runs
----

We built the bench as sign-off builds it, once on the RTL and once on a
scratch copy of the RTL outside the repository whose line 327 reads
``(p == 8 ? 1'b1 : low_full[p])`` in place of ``low_full[p]``. Then we ran
``+test=counter_top`` on each.

=============== ================ ========== ==============================
RTL             simulated time   run time   result
=============== ================ ========== ==============================
frozen RTL      146 ms           179 s      ``BENCH PASS``
mutant copy     146 ms           180 s      ``BENCH FAIL``, 4 errors
=============== ================ ========== ==============================

The mutant copy fails at the first step past the last carry, and only on
pin 8 (register 0x028)::

    ERROR 145960740.0 ns: model: register 028 reads 00fff000, expected 00fff001
    ERROR 146001240.0 ns: model: register 028 reads 00fff000, expected 00fffffe
    ERROR 146005920.0 ns: model: register 028 reads 00fff000, expected 00ffffff
    ERROR 146010940.0 ns: model: register 028 reads 00fff000, expected 00ffffff
    BENCH FAIL 4 errors in test counter_top

Since then ``make counter-top`` runs the test alone on the RTL of
``design.json`` as a step of ``make signoff``, on 4 threads with the kit's
cell and SRAM models. The step passes only when the last line of the run is
``BENCH PASS`` and no line reports an error. A crash, a missing log line or
the time-out of 1,500 s fails it.

We measured both forms of the simulator first. The two-state build falls
back to a slower form for this testbench (the RTL alone builds in the fast
form), and it took 504 s of CPU on one thread, where the four-state run took
318 s on four threads. So the step runs in four states. Both passed. The
machine was shared with other jobs, so wall times of the step varied from
248 s to 394 s (the latter for a pass before the step's messages were
reworded).

``make counter-top-mutant`` copies the RTL into a folder under build/, which
is not tracked, applies the mutant of line 327 as above, and runs
the same step on the copy. It expects the step to fail with a bench verdict
and the wrong count of register 0x028. It is not part of ``make signoff``,
because it would add another five minutes.

=================================== =========== ===============================
run, commit 0f62e93                 wall time   result
=================================== =========== ===============================
``make counter-top``                248 s       ``BENCH PASS``, step passed
``make counter-top-mutant``         306 s       ``BENCH FAIL``, 4 errors, step
                                                failed as expected
=================================== =========== ===============================

The step failed on the mutant copy with the same four errors as the
sign-off bench's build above::

    ERROR 145960740.0 ns: model: register 028 reads 00fff000, expected 00fff001
    ...
    BENCH FAIL 4 errors in test counter_top
    counter_top: FAIL after 305 s, last line 'BENCH FAIL 4 errors in test counter_top'

Sign-off check
--------------

We ran ``signoff run signoff/haro_fcm.toml --only
lock,design,bench,coverage,mutants -j 4`` before the change and after it,
each into an output folder of its own (named before and after). The 12
runs are the same, and each ended at the same simulated time in both.

=========================== =========================== ===========================
item                        before                      after
=========================== =========================== ===========================
lock, design                pass                        pass
bench check                 pass, 53 s                  pass, 37 s
12 runs, summed run time    5.9 s                       7.6 s
coverage, lines/branches    99.38% / 99.06%             99.38% / 99.06%
mutants, all                30 of 30                    30 of 30
mutants, control            19 of 20                    19 of 20
=========================== =========================== ===========================

The runs did not change, so the differences in time come from the load
on the machine.

What is still open
------------------

Mutant 105 still survives in the sign-off mutant check, because that check
runs only the runs of ``design.json`` and ``counter_top`` is too long to be
one of them. It is caught by the ``counter-top`` step of ``make signoff``,
which adds about five minutes to it, and by nothing in CI. The test has not
been run on the netlists. ``make signoff`` as a whole has not been run with
the new step.
