Verification closure of release 1.3
===================================

Release 1.3 was signed off with release 1.2's testbench, which was locked
for the clock-gating work, so the gaps that the records listed stayed open:
two numbers that "Haro-FCM interface, End of a pattern" left unspecified,
review findings E8, E11 and E13 without a directed test, four surviving
mutants and 21 uncovered branches. Release 1.4 opened the bench again and
closed them. One new test found a functional fault in release 1.3, which
release 1.4 fixes by a metal-only ECO.

Tests
-----

The tests were written from the documents by other hands than the RTL's,
each on its own item, and merged into one testbench patch,
``ver/haro_fcm_tb.patch``, on release 1.2's patched testbench. Every new
check was first seen to fail on a copy of the RTL or model that is wrong in
the way it looks for. Those copies are the 14 patches in ``tests/faults/``,
and ``make RELEASE=1.4 bench-faults`` applies each and runs its test,
after showing that a copy which changes only a comment is reported as
missed.

======================= ============================== ===============================================
test                    item                           fault copies it rejects
======================= ============================== ===============================================
``pattern_end_gaps``    cycles before an outer loop's  a close that takes one loop a cycle, no read
                        next pass, 3 to 30 loops       in a close cycle, reads during the extra
                        ending on the last vector;     issues that ignore the closing loops, a read
                        E15                            on its way counted as held, release 1.3's spill
``pattern_end_late``    a vector behind a repeated     a stream head not fetched while the repeated
                        last vector                    vector is in stage 1
``clear_at_idle``       E8                             ``IDLE`` a cycle early, a cycle late
``delays_at_idle``      E11                            the shadow taken while a vector waits, or a
                                                       cycle after ``IDLE``
``match_at_pass_end``   E13                            the match of the decision cycle ignored; a model
                                                       that counts the match of the cycle after
``record_drops``        the uncovered branches of      an upper half that never counts
                        ``RECORD_DROPS``
``stack_spill``         control mutant 104             release 1.3's ``push_leaves``
======================= ============================== ===============================================

The interface now gives both numbers. A vector behind a repeated last
vector is seen in cycle n + 2 when transferred at edge f - 3 and in cycle
n + 3 or T + 5, whichever is later, from edge f - 2 on. The cycles before
an outer loop runs again are the larger of m / 2 and m - c, with c from a
table by the innermost loop and the repeats of the last vector. Both were
first read from the RTL and checked over about 2,100 simulated cases, and
after the fix below derived again and checked over about 24,000.

The power-on reset now falls after six ``clk_vec`` cycles of running
clocks. A copy of release 1.3's RTL without the reset term in its gates'
enables failed two runs from zeros and every run from two of four random
starts under the old reset, and passed all 12 runs from every start under
the new one ("Haro-FCM specification, Reset term").

The fault
---------

``stack_spill`` was written to catch control mutant 104, which held the
stream term of ``push_leaves`` at 0. It opens ten loops, six of them in
registers, ends a two-vector loop with the innermost of them, pauses the
stream one cycle so that the loops close without a fetch, and then sends
three and four double loop ends at full rate. On release 1.3's RTL, in
both simulators::

    stack_spill: three pair ends after a stream pause: two-vector loop ends on the vector seen in cycle 4342, the next is transferred at edge 4339 and the vectors after it are seen in cycles 4344 4345 4346 4348
    ERROR 38662.8 ns: three pair ends after a stream pause: vector 4 after the two-vector loop seen in cycle 4348, expected 4347
    ERROR 38860.0 ns: three pair ends after a stream pause: STATUS 00000041, ISSUE_GAP expected 0

The count of "Sequencing field" gives no wait there, and the same pattern
at full rate, where the loops close with a fetch, passes. The push of the
ending loop spilled the outermost register level to the stack memory,
because ``push_leaves`` held the spill back only when the next vector was
already in the FIFO, a condition that dated from before release 1.2's
close without a fetch. The level then had to come back from the memory,
and the third double loop end waited for it. With mutant 104 on, the test
passes: the mutant is the fix, so no test written from the interface could
catch it. The end-of-pattern rule first written for release 1.3's RTL had
taken the same spill as intended, in its cases whose innermost loop opens
in the cycle of the close, and was derived again on the fixed RTL.

``ver/fcm_seq.patch`` drops the term. All 12 runs pass on the patched RTL,
and the review of the changed rule found no case in which the change
loses or overwrites a loop level ("Haro-FCM design review, Review of
release 1.4's sequencer fix").

The ECO
-------

``make RELEASE=1.4 ver-final`` synthesizes the patched RTL, synthesizes
release 1.3's and the patched RTL again with ``push_leaves`` kept as a net,
and derives the patch against release 1.3's routed netlist
(``scripts/eco_spares.py``). Random values never make ``push_leaves``
true, so the script first has the SAT solver write 160 patterns in which
the old and new functions differ or take either value. The solver then
showed that net ``_01413_`` (the a21o ``remap7558``) carries the old
``push_leaves`` inverted, and that ``_01412_`` (the nand2 ``_26082_``,
already one input of ``remap7558``) carries the new one inverted: release
1.3 computed the old function as the new one with the stream term ORed in.
The patch moves the two loads of ``_01413_`` (``_26087_/A`` and
``remap7577/A1``) to ``_01412_``. No spare cell is needed, so none is used,
and ``remap7558`` stays in place with no load, since the change is
metal-only. The patched netlist matches the resynthesized one at all 7,348
register inputs, outputs, macro inputs and gate enables over 16,384
patterns, and the solver proves it at the 400 points the change reaches.

``flow/spare_eco.tcl`` reads release 1.3's routed database, opens an
incremental global route, moves the two pins, destroys the wires of the
two nets, routes them again and writes the ECO's database, DEF, netlist
and merged GDS. ``scripts/layout_changes.py`` then compares the DEF with
release 1.3's and fails on any other change.

====================================== =====================
figure                                 release 1.4's ECO
====================================== =====================
cells added, removed, moved            0, 0, 0
spare cells used                       0 of 288
nets routed again                      2 (``_01412_``, ``_01413_``)
wire of those nets                     27.1 um before, 27.2 um after
router DRC                             0
setup slack through ``remap7577/A1``   1.504 to 1.629 ns at slow
hold slack through ``_26087_/A``       0.435 to 0.430 ns at fast
====================================== =====================

The slacks are the layout tool's own, on its extraction scaled as
sign-off's. ``make RELEASE=1.4 ver-eq`` proves the routed netlist equal to
the patched RTL, and the same proof with release 1.3's routed netlist
fails at ``u_lstate``'s address. ``make RELEASE=1.4 ver-netlist-test`` runs
``replay_addr,stack_spill`` on both routed netlists: release 1.3's fails
with the lines above, release 1.4's passes.

The ECO's own runs, eco2-1 and the first sign-off ver-1, are recorded in
``runs/metal-eco.rst``. Run ver-2 then passed bench, coverage, mutants,
gate-level simulation, equivalence and the frozen table with the merged
testbench, and run ver-3, the whole sign-off with ``--record``, gave
``SIGNOFF PASS haro_fcm_ver: 30 passed``.

Coverage and mutants
--------------------

``record_drops`` reaches 3 of the 21 branches that release 1.3 left
uncovered. The other 18 are excluded in ``signoff/haro_fcm_ver.toml``,
each with its reason: 16 ``else`` arms of registers behind a clock gate
whose enable, with ``scan_en`` low and out of reset, implies the ``if``
condition, and the two arms of a queued replay in ``fcm_seq``, which only
loops that cross reach, and the interface's pattern rules forbid that. An
exclusion names a line by its text, so it also takes out the covered arm
and the lines below it: 20 covered branches and 43 covered lines leave the
count with the 18. Run cov-raw, the same coverage check without the
exclusions, gives 875 of 879 lines (99.5%) and 354 of 372 branches
(95.2%), with exactly those 18 uncovered.

Of release 1.3's four surviving mutants, 104 was the fault and is gone
with the fix. 109 (now 108), pin 8's counter stopping at 0xFFF000, needs
16.8 million cycles and stays with ``make counter-top``, whose fault case
``make counter-top-mutant`` now applies the mutant's own text
(``tests/cases/mutant_109.patch``) and rejects it in 363 s. No short test
can reach 19 (the unreset stack level behind the memory's write data) or
33 (a pin slice's slot valid bits left set), and the equivalence tool
could not prove either harmless: each differs from the clean RTL only at a
memory's data input while that memory does not write, and with that input
passed only while writing, both proofs ended undecided after about 20
minutes (``make mutant-proofs``, ``tools/logs.rst``). Both stay survivors.

What was not done
-----------------

- The proofs of 19 and 33 are undecided, so the two stay survivors, with
  only a reading of the RTL that they change no output.
- The reviewer's random run that ended with ``MATCH_TIMEOUT`` set where the
  bench's model expected none (finding V4) was not traced to an illegal
  pattern, an RTL fault or a model fault.
- The rule for the cycles before an outer loop runs again is fitted to
  simulations of ``LOOP`` loops and holds from a stated start state. It
  was not proved, and ``MATCH`` or ``BRANCH`` loops as the innermost of the
  loops that end were not run.
- The queued-replay path of ``fcm_seq`` is reached by no legal pattern,
  so no run checks it.
- With a repeated last vector the fixed sequencer still drops and restarts
  reads that find no free level, so the cycles depend on the repeat count
  modulo 3, and one case (16 loops on a ``REPEAT`` of 4, innermost in its
  only pass) takes one cycle more than release 1.3.
