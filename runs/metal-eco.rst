Metal-only ECO of release 1.4
=============================

Release 1.4 fixes the stack spill that test ``stack_spill`` found in
release 1.3. With ten loops open, a two-vector loop that ends with the
innermost of them while the stream is empty closes without a fetch, yet
its push still moved a register level to the stack memory, so the pair
ends behind it waited a cycle and set ``ISSUE_GAP``. The RTL fix drops the
stream term of ``push_leaves`` in ``fcm_seq.sv`` (``ver/fcm_seq.patch``).
As requirements set it for an ECO, release 1.3's RTL and layout scripts
stay as they are, and ``flow/eco2.mk`` turns the fix into a change of
release 1.3's routed database (``build/pwr/pnr/6_eco.odb``) in metal
alone. The runs below were made on release 1.3's build (commit 75d022c's
layout) in a work area of the ECO's own, before its merge, with four
threads and eight for sign-off.

Deriving the change
-------------------

We kept ``push_leaves`` as a net in a synthesis of each RTL and let
``scripts/eco_spares.py`` look for its old and new functions in release
1.3's routed netlist. Random values never set ``push_leaves``, which needs
a push, a loop end and no issue left, so the solver first finds register
and port values where the two functions differ. Release 1.3 builds the
inverse of the old function as ``(A1 & A2) | _01412_``, with the stream
term in ``A1 & A2``, and its input ``_01412_`` already carries the inverse
of the new one. The change is therefore two pins moved and no cell::

    point u_seq.push_leaves: _01413_ (inverse, driven by remap7558) rewired to _01412_, driven by _26082_; 2 loads moved
    patched netlist matches the resynthesized one at all 7348 register inputs, outputs, macro inputs and clock gate enables, on 16384 patterns
    proof: the patched netlist equals the resynthesized one at the 400 items that the change reaches
    cells added: 0; cells removed: 0; spare cells used: 0
      _26087_/A: _01413_ -> _01412_
      remap7577/A1: _01413_ -> _01412_

``remap7558`` stays in place with its output open. None of the 288 spare
cells was needed, and the spare cell check now counts exactly 288 free
ones for release 1.4.

Layout stage
------------

``flow/spare_eco.tcl`` moves the two pins, takes the wires off
``_01412_`` and ``_01413_``, and routes them again with an incremental
global route and the detailed router (17 seconds in all). It then compares
the final DEF with release 1.3's and fails if any other net or any cell
changed::

    eco2: wire of the touched nets 27.1 um before, 27.2 um after, +0.2 um
    eco2: 0 router DRC violations
    layout_changes: cells added 0, removed 0, moved 0
    layout_changes: nets routed again 2: _01412_, _01413_

In a trial that forced the fix onto two spare inverters of the nearest
cluster, 100 um away, the detailed router also rerouted one
neighbouring net and a tie net, and the compare stopped the stage. That
case would need the other wires held, which the real change does not.

Results
-------

The routed netlist is proved equal to the patched RTL (``make RELEASE=1.4
ver-eq``), and the same proof rejects release 1.3's routed netlist at the
stack memory's address. ``make RELEASE=1.4 ver-netlist-test`` runs
``replay_addr,stack_spill`` on both routed netlists: release 1.3's fails
with four errors in ``stack_spill``, and release 1.4's passes.

================================== ============= =============
figure                             release 1.3   release 1.4
================================== ============= =============
setup slack, slow (sign-off)       1.134 ns      1.134 ns
hold slack, fast (sign-off)        0.080 ns      0.080 ns
setup through ``_26087_/A``, slow  1.387 ns      1.485 ns
hold through ``_26087_/A``, fast   0.435 ns      0.430 ns
power, workload                    27.8 mW       27.8 mW
cells added, removed, moved        ``-``         0, 0, 0
nets rerouted                      ``-``         2
DRC (kit deck)                     0             0
================================== ============= =============

The through-path figures come from the stage's own extraction (run
eco2-1). Sign-off of release 1.4 (run ver-1, ``signoff run
signoff/haro_fcm_ver.toml``) passed 26 checks, frozen and goals among
them. The runs ``bench``, ``coverage``, ``mutants`` and
``gatesim`` failed on ``pattern_end_gaps`` alone, whose expected cycles
still follow release 1.3's rule. ``record`` failed because
``runs/signoff.csv`` had no row for release 1.4 yet. Every own check of
release 1.4 passed but ``bench-faults``. Its fault
``end_push_no_spill`` is the fix itself and no longer applies to the
patched RTL, and ``read_wait_in_flight`` is expected in
``pattern_end_gaps``.

Both misses were the testbench's, not the layout's. Once the merged
testbench expected release 1.4's cycles in ``pattern_end_gaps`` and the
fault ``end_push_no_spill`` had been replaced by ``end_push_spill``
(release 1.3's term put back), run ver-2 passed bench, coverage, mutants,
gate-level simulation, equivalence and the frozen table, and run ver-3,
the whole sign-off with ``--record``, gave ``SIGNOFF PASS haro_fcm_ver:
30 passed`` and wrote release 1.4's row of ``runs/signoff.csv``.

