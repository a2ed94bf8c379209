Haro-FCM design review
======================

The first architecture of Haro-FCM was reviewed once, before any design
work, by reviewers who had no part in it and saw only the requirements and
the architecture.
Each read hunted one kind of failure (ordinary operation, limits and mode
changes, budgets), and one read had no set focus. A finding was accepted
only with a failing case worked through the architecture. Every fix below is in
"Haro-FCM specification" and, where it shows at the ports, in "Haro-FCM
interface".

The last column names the testbench test (by its ``+test=`` argument) or
the flow run that shows each finding closed, with its result. The bench
results are those of the sign-off bench and gate-level checks of run
sign-6 at commit 9cfcea4 (see the runs table), where every run passed on the RTL and
on both netlists.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - finding and failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Match latency is over seven cycles for every pin but the slowest.
       Pin 0 is at ``PIN_DELAY`` 2 and pin 15 at 32, so the aligned read is
       at 32. A match masked to pin 0 compares at cycle 1, waits 30 cycles
       in its slot, and the target vector reaches ``pch_`` at cycle 36.
     - serious
     - The first fix merged the 16 registered compares directly, which
       gave five cycles for every pin but mixed vectors (S1 below). Each
       vector is now decided as soon as its slowest compared pin is in,
       which gives six cycles from that pin's sampling edge, whatever the
       other delays.
     - Testbench ``+test=match_latency``: unequal delays with a fail on
       pin 0 alone, counting cycles from capture to the target vector at
       ``pch_``: six cycles, four for a one-vector body, as asserted. Run
       place-3: the match path keeps 2.41 ns of setup slack at slow.
   * - R2
     - A single-port loop-buffer macro is read and written in one cycle at
       loop entry. A two-vector repeat entered from the stream writes both
       vectors in the cycles in which pass two must read them, and a loop
       at indices 100 to 103 must read 100 while 102 is written into the
       same macro. The pins see idle cycles or the wrong vector. A taken
       backward branch also meets the vector that the registered
       ``vec_ready`` has already accepted.
     - serious
     - The macros are interleaved on index bit 0. A write queue of one
       entry per macro feeds the issue path and writes in free cycles, the issue register
       is held for a one-vector repeat, and the wrapper asserts against two
       accesses in one cycle.
     - Testbench ``+test=loop_entry``: repeats of 1 to 4 vectors, loops
       entered at full stream rate and a taken backward branch while
       streaming, with ``pch_valid`` high every cycle: passes.
       ``+test=workload``: ``vectors_per_cycle`` at ``pch_`` is 1.000.
   * - R3
     - A bitmap update is lost when its bucket is hit again two or three
       cycles later. Bucket 5 is hit at cycles 0 and 2 (pins 3 and 7). The
       second read sees the old word, nothing is in flight at its merge,
       and pin 3 is lost. At distance 3 the read meets the port B write at
       one edge, which the kit's datasheet leaves undefined.
     - serious
     - The newest matching word is forwarded from the merge stage, the
       write stage and the last two written words. The wrapper asserts
       that a port A read of a word being written is never used.
     - Testbench ``+test=bitmap``: hits on one bucket at distances 1 to 4
       with different pins, a three-vector loop failing on every vector, and a random
       full-rate run over three buckets, each checked by unload against
       the model: passes.
   * - R4
     - The register port acknowledges after ``rst_vec_n`` asserts, and
       ``rst_cfg_n`` corrupts a write in flight. The vector side raises its
       acknowledge, the agent's synchronizer samples it, then ``rst_vec_n``
       asserts and clears the read data, and ``cfg_ack`` still rises 18 to
       38 ns into the reset. The other way, ``rst_cfg_n`` clears the
       address and data while a short request still reaches the vector
       side.
     - serious
     - The agent keeps a ``clk_cfg`` copy of ``rst_vec_n`` that clears the
       acknowledge path and holds new acknowledges. A pending request
       completes once after release. The holding registers have no reset.
       Release 1.6 removes the copy, whose clear raced the agent's
       registers, and an acknowledge can now come up to three ``clk_cfg``
       edges after the fall, with data from before the reset ("Review of
       release 1.6's register port").
     - Testbench ``+test=vec_reset`` and ``+test=cfg_reset``: each reset
       alone at offsets of 0 to 6 ``clk_vec`` cycles around a read and
       around a write, then an access in the first
       cycle after release: both pass. Release 1.6 adds
       ``+test=vec_reset_phases``.
   * - R5
     - ``COMPARE_LATENCY`` and ``PIN_DELAY`` could be changed under a
       running pattern. Raising ``COMPARE_LATENCY`` from 20 to 24
       mid-pattern merges four vectors twice, lowering it skips four, and a
       ``PIN_DELAY`` above it charges a fail to vector v + 32.
     - serious
     - The hardware derives the latency from the largest ``PIN_DELAY``,
       and ``PIN_DELAY`` takes effect from a shadow register only while
       the sequencer is idle and drained.
     - Testbench ``+test=pin_delay``: ``PIN_DELAY`` written up and down
       during a pattern,
       checked against the model and against "Haro-FCM interface, Where
       requests meet": passes.
   * - R6
     - The alignment depth was counted three cycles short. A 32-cycle
       round trip plus one cycle each from issue to drive, capture to
       compare and compare to slot lands three cycles after a 32-entry
       slot is read, so depth 32 absorbed only 29 cycles (252 ns, not
       278 ns).
     - moderate
     - ``PIN_DELAY`` is defined between named registers, and the slots and
       the tag line are sized for ``ALIGN_DEPTH`` plus the fixed stages
       (26 entries at the chosen depth of 24).
     - Testbench ``+test=pin_delay``: one pin at ``PIN_DELAY`` =
       ``ALIGN_DEPTH`` with a fail on a known vector, checking the record
       and the bucket: passes.
   * - R7
     - A loop-stack pop waits for a ``u_lstate`` read. In
       ``repeat 4 { match { A }; E }`` the match exit in cycle 3 addresses
       E, and cycle 4 needs the outer loop's count and return index, which
       sit in ``u_lstate`` and arrive in cycle 5 (a 5.2 ns read at slow).
     - serious
     - The top stack levels (two in the architecture, six in the RTL) are
       held in registers and refilled from ``u_lstate`` ahead of pops.
       Closings that outrun one read a cycle, such as four vectors in a
       row that each end two loops with levels in the stack memory, still
       cost one cycle each, which sets ``STATUS.ISSUE_GAP`` ("Haro-FCM
       interface, Sequencing field" gives the rule).
     - Testbench ``+test=nested``: nested loops whose ends fall on
       consecutive vectors,
       including a match loop inside a counted loop, a one-vector
       counted loop, three double loop ends in a row and a 66-deep nest:
       passes.
   * - R8
     - Replayed vectors have no DUT address. The loop buffer holds vectors
       only. A loop over addresses 0x0A10 to 0x0A12 fails on its second
       pass, and the only address in the block is the stream head's.
     - serious
     - Each loop level keeps its start DUT address, a replayed vector
       carries start plus offset, and a streamed body that does not step by
       one sets ``ADDR_STEP``.
     - Testbench ``+test=nested`` and ``+test=random``: loops failing on
       the second pass, every record and bucket checked against the model:
       passes.
   * - R9
     - Abutted macros break DRC and short supplies. ``u_lbuf1`` (MX)
       abutting ``u_lstate`` (R0) puts 1,288 Metal2 pairs 0.05 um apart
       against a 0.21 um rule, and the bitmap pair under ``u_frbuf1`` puts
       a VDDARRAY! stripe on a VSS! stripe. A gap under 0.62 um breaks NW.b
       instead.
     - serious
     - No abutment. Any two macros are at least 10 um apart.
     - Floorplan check in CI: closest macro pair 10.19 um. DRC and LVS of
       run sign-6: clean.
   * - R10
     - The bitmap tier narrowed the vertical route to 270 um. ``u_lstate``
       (784.48 um) beside the bitmap pair (805.22 um) left 270 um of a
       1,860 um core for every north-south route.
     - moderate
     - ``u_lstate`` moved low on the west, so only logic lies west of the
       bitmap tier. The narrowest vertical channel is now the 390 um gap
       between the upper stacks.
     - Global route of the final layout (route-8): no edge short of real
       tracks in the gap. The floorplan check does not report the channel
       width.
   * - R11
     - ``scan_en`` was held constant in both modes. Shift held it at 1 and
       func at 0, so it kept one value in every mode, which the sign-off
       ``constrained`` check fails, and its tree to about 5,000 flops and
       every clock gate was never timed.
     - serious
     - In ``shift`` only ``scan_mode`` is case analysis, and ``scan_en``
       has input delays against both clocks.
     - ``signoff run --early`` in CI: sdc, constrained and exceptions pass.
       Shift setup and hold at both corners in run sign-6: pass.
   * - R12
     - The Metal5 strap width sat on the reserved-track limit. The widest
       strap in a window is 1.68 - 0.20 - 2 x 0.24 = 1.00 um and the
       architecture said about 1 um, so a 1.05 um strap would block the chip's bus
       while the block's own DRC stays clean.
     - moderate
     - Straps and pads are at most 0.96 um wide, on the window's middle
       track.
     - Rule script's reserved-track count, made with a 0.20 um Metal5 wire
       on every reserved track of a copy of the routed layout: zero on
       every routed run (runs/rules.csv).
   * - R13
     - The cell ceiling was read as 45,000. The size check allows 1.5
       times ``cells``, and the locked ``cells`` is 60,000, so 90,000
       logic cells are allowed.
     - not a fault
     - No change to the design. The architecture's wording was corrected.
     - The size check of every full sign-off: passes (28,248 logic cells
       of 29,240 in run sign-6, against 90,000).
   * - R14
     - The hold figure at the SRAM inputs was understated. Data and mask
       hold is 1.05 ns at slow and 0.41 ns at fast, above the address
       figures (0.85 ns and 0.34 ns) that the architecture used.
     - minor
     - The channels at the macro pin edges keep room for about two delay
       cells a pin ("Haro-FCM specification, SRAM input hold").
     - Hold at both corners after the clock tree and in run
       sign-6: met.

Second review
-------------

A second review read the architecture and the requirements again, after
the block had been signed off, and worked six cases through them. The
table keeps each case that held for the architecture, what the design did
with it, and the test that shows the outcome. Each test was first run on
the design as it stood (commit 61ea394). The "covered by" results are
those of the sign-off bench of run sign-6 (commit 9cfcea4), where every run passed
on the RTL and on both netlists.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - case
     - severity
     - outcome
     - covered by
   * - S1
     - The match decision merged compares of different vectors. In a
       two-vector match loop, V0 expects high on pins 0 and 1 and V1 masks
       both, with ``PIN_DELAY`` 4 and 5. The DUT holds pin 1 low. V0's
       pass on pin 0 arrives with V1's masked pin 1, and the loop exits
       though V0 never matched. The architecture's direct merge did this,
       and so did the RTL.
     - serious
     - Fixed. Each vector is decided once its slowest compared pin is in,
       from a tag entry that ORs its pins' fails. A vector without a
       compared pin decides nothing. The exit takes six cycles from the
       sampling edge of that pin, within the limit of seven.
     - ``+test=match_vector``: the loop runs to ``MATCH_TIMEOUT``, and
       with both pins high it exits six cycles after pin 1's sampling
       edge. It failed on commit 61ea394 (early exit).
   * - S2
     - No rule for a full record buffer. With ``frec_ready`` held low the
       buffer fills, and results already in flight arrive whatever the
       sequencer does. The architecture says neither drop nor stop.
     - moderate
     - Already handled. The interface document drops and counts records
       that find the buffer full and sets ``RECORD_OVERFLOW``. The vectors
       never stop, because a pause at ``pch_`` would change the DUT's
       timing. The rule is now stated at the ports.
     - ``+test=record_full``: no gap in ``pch_valid``, ``RECORD_LEVEL``
       reaches 512, ``RECORD_DROPS`` exact, the 512 kept records drain in
       order. It passed on commit 61ea394 too.
   * - S3
     - A bitmap read during a run could hang the register port. A match
       loop that fails every cycle into distinct buckets of one macro keeps
       its read port busy, so the unload read waited and ``cfg_ack`` did
       not rise until the pattern ended. The RTL gave updates priority, so
       no update was lost, but the port was held.
     - serious
     - Fixed. A ``BITMAP`` read takes a free read cycle within eight
       cycles or answers ``BUSY`` without touching the macro. ``CLEAR``
       already waited for idle, and now waits with the stream open, which
       also removes the deadlock of a ``CLEAR`` written while a loop body
       was arriving.
     - ``+test=bitmap_busy``: ``BUSY`` in bounded time, other registers
       served, exact words once idle, and a ``CLEAR`` during a loop body
       completes. It failed on commit 61ea394 (read held 8.3 us, then the
       ``CLEAR`` deadlock).
   * - S4
     - The compactor had no storage for folding a loop with several failing
       vectors. A 100-vector loop run 1,000 times whose vectors 10 and 60
       fail on every pass gave 2,000 records, because the RTL folded only
       consecutive equal results.
     - moderate
     - Fixed. Four open records in age order fold on equal address and
       fail bits. A new record pushes out the oldest, and the oldest is
       written in every cycle without a result, so records leave in
       opening order at one a cycle.
     - ``+test=fold``: two records of count 12 for a 12-pass loop, one
       record a fail for six failing vectors, opening order. It failed on
       commit 61ea394 (one record a pass).
   * - S5
     - Vectors reached by a branch or call have no DUT address. The
       architecture lists calls, and a call target streamed outside any
       loop has no loop start to count from.
     - moderate
     - Not built. The sequencing field has no jump or call to another
       index, so every replay lies inside an open loop and takes its
       loop's start address. The rule for jumps and calls, an address
       table with an overflow bit, is in "Haro-FCM specification,
       Verification", with the test they would need.
     - ``+test=replay_addr``: branch and nested loops that start far from
       the vectors before them, failing on replays, every record and
       bucket checked. Its addresses agreed on commit 61ea394.
   * - S6
     - Replayed loop ends are decoded too late. On the second pass of an
       outer loop over vectors 0 to 5 with an inner loop over 2 and 3,
       the end of the inner loop would be seen one cycle too late if it
       were decoded from the replayed vector.
     - serious
     - Already handled. A loop is described by its first vector (kind,
       counter and length), so its end index is known once that vector
       is decoded, before the body's last vector is fetched. Every stack
       level keeps its end index, and the sequencer compares the fetch
       index with the end index of the top levels and of a loop just
       decoded, so no loop end waits for the field of the vector that
       ends it.
     - ``+test=replay_ends``: nine loop-count pairs of that shape and
       tighter ones at one vector a cycle. It passed on commit 61ea394
       too.

Closure on the fixed outline
----------------------------

After run sign-6 the layout and its records were read again, and six
weaknesses were taken up, each with a run or a test that shows it. The
runs are listed in "Haro-FCM runs"; the layout ones are recorded in
``runs/loop-buffer-corner.rst`` and ``runs/decap.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - finding and failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The loop-buffer read path crossed ``u_lbuf1``. Its pins faced a
       70 um channel while stage 0 and the fetch select sat below it, so
       read data and address selects ran round the 784 um strip. Run
       route-10 lost 1.06 ns at global route, and run route-11's layout
       has 64 SRAM connections with ends on both sides of a macro.
     - serious
     - Fixed. A 200 um channel, derived in "Haro-FCM specification,
       Loop-buffer corner", holds the read stage. The flow places the
       DOUT registers at their pins, anchors stage 0, the fetch index and
       the stack pointer during global placement, and keeps the first
       select after each DOUT register beside it.
     - ``make strip-detour``: 0 connections across a macro in route-14
       (64 in route-11), worst ratio 6.87. The route-10 change (reset
       buffers kept) is now in the flow, and route-14 reaches 1.101 ns at
       global route.
   * - C2
     - Legalization undid repair. Place-3's repair reached +0.94 ns and the
       report after legalization read -1.43 ns.
     - moderate
     - Fixed by the floorplan above and by two more repair rounds on legal
       places. The halos are placement blockages, but the placer was seen
       to ignore them.
     - Route-14: +1.200 ns after the last repair, +1.204 ns after the last
       legalization. The first legalization still loses 0.07 ns (0.29 ns
       in route-12).
   * - C3
     - Global route left 18 edges over their real tracks at the mouth of
       the loop-buffer channel, and the detailed route started anyway.
     - moderate
     - Fixed. The read stage no longer leaves the channel, so the read
       data and stage 0 stop crowding its mouth.
     - Route-14: 0 edges short of real tracks (70 tracks over the adjusted
       capacity on 56 edges).
   * - C4
     - No decoupling capacitance, with a comment that the kit's decap
       breaks M1.b and no run that showed it.
     - moderate
     - Fixed. 2,200 pF of decap goes in before the detailed route. Decap
       as fill after routing gave no M1.b marker on base-1's layout; the
       risk is a router via pad over a free site.
     - Runs decap-1 and decap-2 (``runs/decap.rst``); every sign-off run
       from sign-8 on has the decap.
   * - C5
     - The clock gates use ``sg13g2_slgcp_1``, which the kit marks
       ``dont_use``, with no reason written down.
     - minor
     - Written down in "Haro-FCM specification, Clock gates": the scan
       test enable, the gating slack at both corners, and what the flag
       leaves open.
     - ``runs/clock-gates.rst``, run base-1.
   * - C6
     - A gap at ``pch_`` that the host can't see: four or more vectors in
       a row that each end two loops, with loops in the stack memory, leave
       a cycle without a vector.
     - serious
     - Made a pattern rule with a sticky ``STATUS.ISSUE_GAP`` (commit
       a525ffd), with the exact rule in "Haro-FCM interface, Sequencing
       field". The gap itself stays (see F1).
     - ``+test=issue_gap``: no gap for three double ends, one for four,
       two for five, the bit and its clearing; it fails on the RTL before
       a525ffd. Every test compares the bit with the gaps it saw.

Review of the changed floorplan
-------------------------------

The loop-buffer corner was redesigned after run sign-6 (a 200 um channel
that holds the read stage) and the sequencer gained ``STATUS.ISSUE_GAP``,
so both were reviewed as the first architecture was. One reviewer saw only
the requirements and the changed sections of "Haro-FCM specification"
(vector path and loop stack, Floorplan, Timing budgets) and "Haro-FCM
interface" (pattern rules, the loop-stack wait, ``STATUS``), worked
concrete cases through them against the kit's LEF and Liberty data, and
reported only faults with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 48

   * - #
     - finding and failing case
     - severity
     - outcome
   * - F1
     - A cycle without a vector at ``pch_`` breaks "one vector per cycle".
       With eight or more loops open, four vectors in a row that each close
       two loops (D D D D) leave one such cycle, and D D D D D two.
     - serious
     - Open, as a deviation. The requirements put the loop stack in one
       64x64 SRAM, and one single-port read a cycle brings back one level,
       while each D takes two. No finite number of register levels covers
       a long run of D (up to 33 with 66 loops open), so the gap is kept,
       stated as a pattern rule, and recorded by ``ISSUE_GAP``. The
       integration notes tell the host to check it after each pattern.
   * - F2
     - The wait rule was not exact. Read literally, a one-vector loop that
       closes added one to the count, although it holds no stack level,
       and the ``MATCH``, ``BRANCH`` and repeat exceptions said only that
       a gap "can" come.
     - moderate
     - Fixed in the text. The count takes only loops of two or more
       vectors, and the exceptions now bound what can happen: a wait only
       after a vector where two loops end and the inner one closes, while
       loops wait in the memory, one cycle long, and always recorded by
       ``ISSUE_GAP``.
   * - F3
     - The rule's summary allowed "at most three vectors in a row that each
       close two loops", but D D D X and D D S D D wait too, and a wait on
       a repeat's extra cycle leaves no gap and sets no bit, which the text
       said it would.
     - moderate
     - Fixed in the text: each D adds one, S and X nothing, N takes one
       away, and a D or X fetched at a count of 3 waits. A wait on a
       repeat cycle is stated as leaving no gap and no bit.
   * - F4
     - The match-path budget left out the two delay cells on each address
       pin, about 1.2 ns at slow.
     - minor
     - Fixed in the text: about 5.8 ns remain for the logic. The measured
       slack (2.80 ns at placement of run route-14) already included them.
   * - F5
     - Pin pitches were swapped: east and west pins sit on Metal3 at
       0.42 um, north and south on Metal2 at 0.48 um.
     - minor
     - Fixed in the text. The ``frec_`` pins take 56.3 um of the 70.87 um
       channel, and every edge still fits.
   * - F6
     - The gap between the stacks is 368 um, not 497.6 um, beside
       ``u_lbuf1`` and the bitmap tier, and the decision registers at
       y 510 um are not in it.
     - minor
     - Fixed in the text.
   * - F7
     - The band slice used the planning width (116 um); on the fixed
       outline it is 123 um.
     - minor
     - Fixed in the text (21% of a slice for its alignment line).
   * - F8
     - The loop-buffer address pins span 376 to 407 um, not 388 to 407 um.
     - minor
     - Fixed in the text.
   * - F9
     - "About 450 scan flops" in the read stage did not match its list,
       which makes 320.
     - minor
     - Fixed in the text: 320 flops of the read stage and about 150 of
       stage 1 and the issue register beside them. The channel size rests
       on the measured area and does not change.
   * - F10
     - The limit of 66 open loops is the old 2 + 64; six register levels
       and 64 words could hold 70.
     - minor
     - Left as it is. 66 is the documented limit and what the RTL
       enforces, and it is below the capacity.


Ports and pin slices
--------------------

Release 1.0's final layout and netlist were read for the positions of the
port registers and the pin slices. Five findings were taken up for
release 1.1, each with its run or test. The layout runs are recorded in
``runs/ports-and-slices.rst`` and the release in ``runs/release-1.1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - finding and failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - The pin slices were not in pin order and their port registers were
       not at their ports. Slice centroids lay up to 1,188 um from their
       columns, ``pch_mask[15]``'s register 1.48 mm from its port, and the
       median ``pch_`` port 231 um from its register, so the 16 pins'
       clock-to-output spread over 1.152 ns in the slow view. The
       specification's slice budget counted 120 flops, where the netlist
       has 85 and a clock gate.
     - serious
     - Fixed. Port registers go on the free sites nearest their pins and
       each slice's other registers on a grid in its column before global
       placement. The band budget is derived again from the slice's
       content ("Haro-FCM specification, Record buffer, bitmap, gap and
       band").
     - ``make port-placement`` (median ``pch_`` distance 25 um, every
       slice register in its column, 249 misses on sign-10's layout) and
       the spread of 0.257 ns in sign-11 and the release runs.
   * - P2
     - ``fcm_vec_in``'s registers averaged 235 um below the north edge,
       and the farthest ``vec_`` input ran 534 um to its register.
     - moderate
     - Fixed for the input registers, which sit about 20 um from the
       edge. The four-entry queue is left to placement, and the figure and
       its reason are in "Haro-FCM specification, Port registers and pin
       slices".
     - ``make port-placement``: worst ``vec_`` port 35 um from its
       register.
   * - P3
     - The constant outputs ``frec_data[63:56]`` came from one tie cell
       795 um from their pins, through a chain of repair buffers.
     - minor
     - Fixed. Each has its own tie cell beside its pin, kept out of
       repair.
     - ``make port-placement``: constant ports within 27 um of their tie
       cells.
   * - P4
     - Release 1.0's hand-off manifest read "dirty", because
       ``make signoff`` appended its rule counts to ``runs/rules.csv``.
     - moderate
     - Fixed. The row goes to ``build/project_checks/rules.csv`` and is
       copied into ``runs/rules.csv`` with the run's record.
     - The release runs of 1.1, after which ``git status`` showed no
       changed tracked file and the manifest named a clean commit.
   * - P5
     - Control mutant 105 (pin 8's low counter half held as full)
       survived since run sign-6.
     - minor
     - A test that catches it, ``+test=counter_top``, which counts every
       pin to the top by real fails. It takes about four minutes, against
       the 40 s that the sign-off bench allows all its runs, so it runs as
       a step of ``make signoff`` and the mutant still survives in
       sign-off's own count. A backdoor preset of the counters is refused
       by sign-off's design check.
     - ``make counter-top`` and ``make counter-top-mutant``
       (``runs/mutant-105.rst``).

Review of the end-of-pattern rule
---------------------------------

Release 1.2 closes a loop once its last pass has been fetched, without
waiting for another vector. The changed sequencer rule got the same review
as the architecture: one reviewer, given only the requirements and the
changed sections of "Haro-FCM interface" and "Haro-FCM specification",
worked the end cases, loops in the stack memory, a ``CLEAR`` and each reset
at the close through the text, and reported 18 faults, each with a failing
case. Every fix is in "Haro-FCM interface", mostly under "End of a
pattern". The testbench, written from the text by another hand than the
RTL, then found three more places where the RTL differed from the text
(E19 to E21). The tests named are in the release 1.2 testbench
(``eco/haro_fcm_tb.patch``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - finding and failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - A ``BRANCH`` loop whose pass ends on the last streamed vector with a
       fail decided one cycle after the end-of-pass decision: "Match
       decision" retook the decision while the next vector was on its way
       and ran the loop again, "End of a pattern" closed it.
     - high
     - A decision that closes loops closes them at once. Only a decision
       that closes none is taken again while the stream is empty.
     - ``+test=pattern_end``: a ``BRANCH`` loop failing in its first pass,
       ``MATCH`` loops that match in a later pass and time out.
   * - E2
     - Four vectors in a row that each close two loops, with loops in the
       stack memory, the last one streamed: the close waits for the memory,
       so the next vector cannot follow "with no cycle between".
     - high
     - The close waits for the stack memory as a fetch does, and the
       no-gap rule holds unless that fetch waits.
     - ``+test=pattern_end``: eight and twelve nested loops ending on the
       last vector.
   * - E3
     - Forty loops ending on the last vector: 34 wait in the memory, read
       back one a cycle, so ``IDLE`` cannot rise at n + 28.
     - high
     - At most 30 loops may end on a pattern's last vector.
     - ``+test=pattern_end_limits``.
   * - E4
     - Three loops ending on the last vector, the outer one running again:
       one cycle without a vector that ``ISSUE_GAP`` did not record,
       against "Issue and compare timing".
     - high
     - Stated in "End of a pattern" and in "Issue and compare timing":
       one such cycle with three loops, and for more the exact number from
       the loops that close inside the outer one, the innermost loop's
       pass and the extra issues of a repeated last vector, none setting
       ``ISSUE_GAP``.
     - ``+test=pattern_end``: three loops, one cycle before each pass of
       the outer loop, ``ISSUE_GAP`` 0. Release 1.4's
       ``+test=pattern_end_gaps``: 2 to 29 loops closing inside the outer
       one, behind a plain, a repeated and a one-vector last vector, each
       further pass at its exact cycle, ``ISSUE_GAP`` 0.
   * - E5
     - The rule for a vector after more than two loops end together read
       "send only once ``IDLE`` is 1" in one section and "before all have
       closed" in another.
     - high
     - One rule: a vector that reaches the FIFO before the last of them has
       closed breaks the pattern rule; waiting for ``IDLE`` avoids it.
     - Not tested: the outcome of a broken pattern rule is unspecified.
   * - E6
     - A last vector that is a ``REPEAT``: the text closed the loops both
       after its last issue and at edge n - 2.
     - high
     - f (first issue) and n (last issue) are both defined. The loops
       close at edge f - 2. A later vector is seen in cycle n + 2 when
       transferred at edge f - 3, and in cycle n + 3 or T + 5, whichever is
       later, from edge f - 2 on.
     - ``+test=pattern_end`` (``REPEAT`` and one-vector loop at the end),
       ``+test=pattern_end_limits`` (a vector behind them). Release 1.4's
       ``+test=pattern_end_late``: transfers at edges f - 4, f - 3, f - 2,
       n - 2 and n - 1 behind a ``REPEAT`` of 1 and of 3 and a one-vector
       loop, each seen in its exact cycle.
   * - E7
     - ``PIN_DELAY`` 24: several rows gave ``IDLE`` and the ``CLEAR`` at
       n + 28, the ``IDLE`` paragraph at n + 29.
     - high
     - The idle cycle is defined once, under "Registers", and every other
       row refers to it.
     - ``+test=pattern_end``: ``PIN_DELAY`` 24, ``IDLE`` at n + 29.
   * - E8
     - A ``CLEAR`` waiting and a vector transferred at edge n + 27: either
       the sweep starts with a vector in the FIFO or ``vec_ready`` does not
       fall at n + 28.
     - high
     - The idle cycle I holds only when no vector is transferred at edge
       I - 1 or earlier (n + 27 for I = n + 28); such a vector continues
       the pattern.
     - ``+test=pattern_end``: vectors at edges n - 7 to n + 1.
       ``+test=clear_at_idle``, release 1.4: with I = n + 28 and a
       ``CLEAR`` waiting, a vector at edge n + 27 is seen in cycle n + 32
       with no sweep at I, and the sweep starts at its own n + 28. One at
       edge n + 28 meets the sweep from cycle I in the FIFO, and its fail
       outlasts the clear. Passes, and fails on copies whose ``IDLE``
       rises a cycle early or late.
   * - E9
     - A ``CLEAR`` whose acknowledge is cancelled by ``rst_vec_n``: one rule
       replays the request, another dropped the waiting clear.
     - high
     - Stated: an acknowledged clear is dropped, a pending or cancelled one
       completes once after the reset and sweeps at once.
     - ``+test=pattern_end_reset``: ``CLEAR`` pending at the agent during
       ``rst_vec_n``.
   * - E10
     - The extra cycles of a repeated vector were anchored to a later fetch,
       which a stream pause moves.
     - high
     - They are cycles F + 2 to F + n + 1 of a vector fetched at edge F.
     - ``+test=issue_gap``, ``+test=pattern_end``.
   * - E11
     - A ``PIN_DELAY`` write in the shadow and a vector at edge n + 27 or
       n + 28: whether the new delays apply to it.
     - medium
     - Covered by E8: up to edge I - 1 the vector continues the pattern
       with the old delays; later, ``IDLE`` has risen and it starts a new
       pattern with the new ones.
     - ``+test=delays_at_idle``, release 1.4: ``PIN_DELAY`` of pins 0
       and 1 goes from 2 to 7 in the shadow during the pattern, and the
       bench fails a different pin at each setting's sampling edge. A
       vector at edge n + 27 fails with the old delays, one at n + 28 with
       the new ones. Passes, and fails on copies that take the shadow
       while a vector waits at the input, or a cycle after ``IDLE``.
   * - E12
     - A ``CLEAR`` pending across ``rst_vec_n`` and a vector in the first
       cycle after it: which goes first.
     - medium
     - The vector is taken first, since the request needs several cycles
       to cross; the sweep then waits for ``IDLE``.
     - ``+test=pattern_end_reset``: a transfer in the first cycle after
       ``rst_vec_n``.
   * - E13
     - A ``MATCH`` loop whose match is decided in the cycle of the
       end-of-pass decision: timeout or not.
     - medium
     - That match counts; the loop ends without ``MATCH_TIMEOUT``.
     - ``+test=match_at_pass_end``, release 1.4: a match in the last pass
       decided in the end-of-pass decision cycle ends the loop without
       ``MATCH_TIMEOUT``, and one decided a cycle later sets it, for
       a loop that ends the pattern and for one with vectors after it.
       Passes, and fails on a copy that ignores the match of that cycle.
   * - E14
     - ``ADDR_STEP`` after a close with no loop open (the next pattern
       starts at another address).
     - medium
     - Nothing is checked with no loop open.
     - ``+test=pattern_end``: the next pattern after each clear, with
       ``STATUS`` compared.
   * - E15
     - "Loops still wait in the memory" is ambiguous for a read already on
       its way, in the count rule of "Sequencing field".
     - medium
     - Fixed in the text: a loop waits in the memory until its read has
       filled a level, three cycles after the read starts, so a loop whose
       read is on its way counts. ``ISSUE_GAP`` records every such wait,
       whatever the count predicts.
     - ``+test=issue_gap``. Release 1.4's ``+test=pattern_end_gaps``:
       eight loops, where four pair ends in a row wait for the outermost
       loop's read, one cycle after the fourth, and three pair ends, a
       plain vector and one more do not wait.
   * - E16
     - "The cycle of the close" meant both cycle f - 3 and f - 2.
     - low
     - The text names the cycle that decides the close (f - 3) and the
       edge of the close (f - 2); the ``CLEAR`` row speaks of the write
       reaching the ``clk_vec`` side.
     - ``+test=pattern_end``: vectors at edges f - 4 and f - 3.
   * - E17
     - Whether one-vector loops count among the loops that end on a
       vector.
     - low
     - They do not.
     - ``+test=pattern_end``: a one-vector loop at the end.
   * - E18
     - "Continues the pattern" was used for a vector that comes after
       ``IDLE`` has risen.
     - low
     - Such a vector starts a new pattern.
     - ``+test=pattern_end``: the next pattern after each clear.
   * - E19
     - Testbench: ``IDLE`` came later than the text's n + 5 + D when the
       last vectors fail (n + 35 at ``PIN_DELAY`` 24).
     - high
     - The idle cycle also counts m + 11 + D for the last failing vector
       m; release 1.1 behaves the same on a plain pattern end.
     - ``+test=pattern_end_limits``.
   * - E20
     - Testbench: with more than 30 loops ending on the last vector,
       ``IDLE`` rose later than n + 28.
     - high
     - The limit of 30 (E3).
     - ``+test=pattern_end_limits``.
   * - E21
     - Testbench: a vector behind a repeated last vector came one or two
       cycles later than the text said.
     - medium
     - The text now gives the cycle (E6): one cycle without a vector for
       a transfer at edge f - 3, two from edge f - 2 to n - 2.
     - ``+test=pattern_end_limits``, and release 1.4's
       ``+test=pattern_end_late`` at each of these edges.

Review of the clock-gating plan
-------------------------------

Release 1.3 adds 76 clock gates to release 1.2's RTL. Once the gated RTL
had been synthesized and proved, and while its first trial layouts ran
(runs pwr-3 and pwr-4), one reviewer was given only the requirements,
"Haro-FCM specification" with the gating plan in "Clock gating of release
1.3", and "Haro-FCM clock-gating table", and worked late enables, resets and clears
under a closed gate, scan, the register port's two clocks and gates in
series through the text. It reported eight faults, none of them a gate
that closes while one of its registers must change, and seven cases that
the documents could not settle (G9). The fixes are in the specification's
gating section unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - finding and failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The rule kept enables away from SRAM data and the match decision,
       but not from the fetch decision that release 1.2's close joins,
       whose estimate missed the clock by 0.380 ns. Thirty loops ending on
       the last vector pop the stack in cycles without a fetch; if the
       stack gate's enable took the close or pop term, its path would end
       at a latch clocked 0.5 ns or more ahead of the 395 registers.
     - medium
     - The rule now bars the fetch decision's close, pop and advance
       terms. None of the sequencer's enables takes them: they start at
       stage-1 and stream registers. Measured on the routed layout, the
       worst enable setup slack of any gate at the slow corner is
       0.992 ns, at the stack gate, whose clock runs 0.809 ns ahead of
       its 395 registers.
     - ``make gate-timing`` on run sign-17's layout; sign-off's slack
       check, which times every gate's GATE setup
   * - G2
     - ``frec_ready`` reaches the enables of three ``u_frec_out`` gates and
       ``vec_valid`` that of ``u_vec_in.u_input_gate``. The port budget is
       counted at registers near the mean clock arrival, and the latch
       takes its enable earlier, so a gate placed near the clock's entry
       could miss with 4.3 ns of input delay on ``frec_ready``.
     - medium
     - Kept, and timed: sign-off applies the port budgets to these paths
       as to any other. The rule now allows a port through at most two
       gates. At the slow corner the worst slack from ``frec_ready``
       is 1.715 ns (``u_read_gate``) and from ``vec_valid`` 1.996 ns.
     - ``make gate-timing`` on run sign-17's layout; sign-off's slack check
   * - G3
     - A gate held open is invisible: a mutant, or a stuck-at-1 fault, in
       an enable term that only widens it passes every test and every
       capture, so it survives in the mutant count and lowers scan
       coverage without notice.
     - medium
     - No fix in this release: the testbench is locked. It is the nature
       of a clock enable kept beside the register's own ``if``, and costs
       power only. Surviving mutants are listed below and in the README;
       no scan coverage figure is computed for this design.
     - mutant survivors 19 and 33 of runs sign-17 (listed, not caught)
   * - G4
     - The plan did not say where release 1.3's RTL lives. Edited in
       ``rtl/``, release 1.2's patch would no longer apply, and built from
       ``rtl/`` alone it would lose release 1.2's close.
     - medium
     - Stated in the plan and in "RTL freeze": release 1.3 is ``rtl/``
       with ``eco/`` and then ``pwr/`` patches applied to a copy, and
       ``make pwr-eq12``'s reference is release 1.2's patched RTL.
     - ``make signoff`` building releases 1.1, 1.2 and 1.3 from one
       checkout (runs sign-20 and sign-21)
   * - G5
     - The fixed port lists of "Unit boundaries" have no ``test_enable``
       on ``fcm_vec_in`` and the other units that now gate a clock.
     - low
     - "Unit boundaries" names the five units that gained the input.
     - sign-off's ``design`` check
   * - G6
     - The list of free banks named "the alignment line's tags", but 832
       of the tag registers sit behind the 26 old gates.
     - low
     - Corrected: only the incoming tag and result registers are free.
     - \-
   * - G7
     - The table shows 0.000 mW before for the 128 loop-count registers,
       below the 0.6 uW that it takes for a gated register, and 29
       registers for banks whose names suggest 45 bits.
     - low
     - Both are right as measured. A register whose gate never opens
       takes about 8 nW, and 0.6 uW is a conservative figure, now said so.
       The upper 16 data bits are never stored (``cfg_wdata[31:16]`` is
       unread), so the banks are 1 + 12 + 16 bits, now listed.
     - \-
   * - G8
     - The reason given for leaving ``dout0_q``, ``dout1_q`` and
       ``lstate_q`` free ("read data every cycle") is wrong: the loop
       buffers are read in turn.
     - low
     - Restated: the RTL loads them every cycle, a gate on the read of the
       cycle before would be sound, and the equivalence proof, which sees
       the SRAM as a box, could not decide it.
     - \-
   * - G9
     - Seven cases the text could not settle: whether ``max_delay`` has an
       enable of its own, what "a ``CLEAR`` starting" covers, whether
       ``reg_we`` is a strobe, when the stack gate opens for a refill or
       an exit under an inner loop, whether the match registers come back
       at a pop, whether ``CLEAR`` clears the compactor's counters, and
       the enable logic's area.
     - \-
     - The first six are settled for every reachable state by the proof
       that release 1.3's netlist equals release 1.2's RTL with the gates
       read as enables. The table now says that ``u_delay_gate`` opens
       when either stage would change. Synthesis gives 30,967 cells
       against 29,091 for release 1.2, and the layout meets the fixed
       outline.
     - ``make pwr-eq12`` on the synthesis and on the routed netlist of
       run sign-17

The locked testbench passes on release 1.3's RTL and both netlists, and
sign-off's mutant check passes, but four mutants survive there (runs
sign-17 and the bench runs before it drew the same ones). None has a test
yet, because the testbench is locked for this release:

- 19, in ``fcm_seq``: the reset of the level that feeds the stack memory's
  write data is dropped. By our reading that level reaches the memory only
  at a spill with six levels held, six pushes after reset, so its reset
  value is never written. This was not shown by a run.
- 33, in a pin slice: ``out_valid`` held at 1 in the enable of the slot
  valid gate, so a slot's valid bit is no longer cleared after a stream
  ends. This narrows the enable, unlike G3's case, and changes the
  registers. By our reading the stale valid bits only mark compares in
  cycles without a vector, whose tag entries are invalid, so no fail is
  logged from them. This was not shown by a run.
- 104 and 109, release 1.2's control mutants 101 and 106 under new
  numbers (the stream term of ``push_leaves``, and pin 8's counter, which
  ``make counter-top`` catches).

Review of release 1.4's sequencer fix
-------------------------------------

Release 1.4 opened the testbench again to close the gaps that the earlier
releases had listed. One new test, ``stack_spill``, written from "Haro-FCM
interface, Sequencing field" to catch control mutant 104 of release 1.3,
failed on release 1.3's RTL (V1). The fix drops one term of the
sequencer's ``push_leaves``, and the layout change is a metal-only ECO on
release 1.3's routed database. One reviewer, given only the requirements,
the changed sections of "Haro-FCM interface" ("Sequencing field", "End of
a pattern") and of "Haro-FCM specification", and the RTL patch, worked
pushes with six levels taken and the stream empty, repeats in the issue
register, ``MATCH`` loops, stream vectors around the close and ``stack_wait``
through the text, ran about 24,000 cases of the end-of-pattern rule and 40
random seeds on copies of the bench, and found no case in which the change
loses, doubles or overwrites a loop level. The reviewer reported the two
low faults V2 and V3, both already in release 1.3, and five cases the text
could not settle (V4).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - finding and failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - Testbench: ten loops open, six in registers, a two-vector loop that
       ends with the innermost of them, and the next vector transferred at
       edge f - 3, so the loops close without a fetch. Three double loop
       ends follow at full rate. The count gives no wait, but release 1.3
       waits one cycle after the third and sets ``ISSUE_GAP``, and with
       four it waits twice. The push of the ending loop spilled a level to
       the stack memory, because ``push_leaves`` still held the spill back
       only when the next vector was in the FIFO, a rule from before
       release 1.2's close without a fetch.
     - medium
     - ``ver/fcm_seq.patch`` drops the term. Metal-only ECO on release
       1.3's routed database: the two loads of the net that carried the
       old ``push_leaves`` (inverted) move to a net that already carries the
       new one, proved by a SAT solver, so no spare cell is used and two
       nets are routed again. "Sequencing field" and "End of a pattern"
       state the new cycles.
     - ``+test=stack_spill`` fails on release 1.3's RTL and routed netlist
       and passes on release 1.4's (``make RELEASE=1.4 ver-netlist-test``);
       ``+test=pattern_end_gaps`` at the changed cycles; ``make RELEASE=1.4
       ver-eq``
   * - V2
     - 66 loops open, then the first vector of a 67th loop, which runs as
       ``NEXT``, then three double loop ends. The count gives no wait, but
       the first vector moves a register level to the memory although
       nothing is pushed, and the double loop ends wait twice, for two
       cycles in a row, with two ``ISSUE_GAP`` pulses. The text said that
       every wait lasts one cycle.
     - low
     - Stated in "Sequencing field". The RTL keeps it: the vectors and
       their order are right, ``STACK_OVERFLOW`` is set, and the change
       lies outside this release's fix.
     - Not tested. The reviewer's run on a copy of the bench.
   * - V3
     - The specification said that after the fix a loop that ends at once
       never spills. It still does while a ``REPEAT`` or a one-vector loop
       holds the issue register, which "Sequencing field" already counts
       as an exception.
     - low
     - The specification's sentence names the exception.
     - \-
   * - V4
     - Cases the text could not settle: whether the 67th loop breaks the
       pattern rules (V2); the exact waits of a two-vector loop right
       behind a repeated vector, which measured one wait for repeats of 1
       and 5 and none for 2, 3, 4, 6 and 7, where the text says only
       "can"; the G rule when a one-vector ``MATCH`` last vector matches
       before its last issue, so that its repeats are not known; whether
       the ECO implements exactly the patch; and one random run of the
       reviewer's own generator (75% stream stalls, 13 nested loops) that
       ended with ``MATCH_TIMEOUT`` set by a one-vector ``MATCH`` in the
       issue register at the end of a pattern, where the bench's model
       expected none, the same on release 1.3 and 1.4.
     - \-
     - The ECO is settled by the equivalence proof. The random run was
       traced in release 1.5's work to a fault of the testbench's
       reference model, not of the RTL or the pattern: a one-vector
       ``MATCH`` with ``LOOP_COUNT`` 3 and ``PIN_DELAY`` 1, whose compares
       all pass, is seen in cycles f to n = f + 3, and one ``NEXT`` vector
       is transferred at edge f - 3, f - 2 or f - 1, so it waits behind the
       held vector and is seen in cycle n + 2 or n + 3. The first compare
       is decided in cycle n, after the last decision in cycle n - 1, so
       the block sets ``MATCH_TIMEOUT`` as "Haro-FCM interface, Sequencing
       field" says, while the model counts that compare up to the
       next vector's cycle and expects none. The model is locked, so the
       fix is the next functional job. The other cases stay open.
     - ``make RELEASE=1.4 ver-eq``; ``make match-timeout-case`` (3 of 6
       cases disagree on releases 1.3 and 1.4)

The gaps that release 1.3's records listed are closed as follows, with the
tests in release 1.4's testbench:

- The two numbers of "End of a pattern" are stated, and E4, E6, E15 and
  E21 above name ``pattern_end_gaps`` and ``pattern_end_late``, which
  check each at its exact cycle.
- E8, E11 and E13 have the directed tests ``clear_at_idle``,
  ``delays_at_idle`` and ``match_at_pass_end``.
- Of release 1.3's surviving mutants, 104 was the fault V1 and is gone with
  its fix. 109 (108 in release 1.4's draw) stays with ``make
  counter-top``, since it shows only after 16.8 million cycles. 19 and 33
  have no test, and the equivalence tool left their proofs undecided, so
  both stay survivors, harmless only by our reading: each differs from the
  clean RTL only at a memory's data input while that memory does not
  write.
- Of the 21 branches that release 1.3 left uncovered, ``record_drops``
  reaches 3, and 18 are excluded in ``signoff/haro_fcm_ver.toml`` with
  their reasons: 16 ``else`` arms that a clock gate's enable rules out and
  the two arms of a queued replay, which only crossing loops reach.

Review of the 133 MHz grade
---------------------------

Release 1.5 runs release 1.4's RTL at 7.50 ns ("Haro-FCM specification,
133 MHz grade"). It patches no RTL and moves no macro, but it changes the
clock tree's structure, since the read registers of the record buffer and
the bitmap take one more buffer. One reviewer was given only the
requirements and the grade's section of the specification, with no RTL
change to read, and worked the cases below through them by arithmetic.
The order differed from the plan's: the trial layouts grade-0 to grade-2
had run before the review, and the review came before the release layout
(run grade-3, which rebuilt run grade-2's layout byte for byte from the
committed scripts) and its sign-off. No change to the design or the flow
came from it. The specification's text was corrected for S6 to S10.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - finding and failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The alignment line keeps ``ALIGN_DEPTH`` 24, so the grade absorbs a
       pin round trip of 24 x 7.50 = 180 ns, against 208.8 ns at 115 MHz.
       A DUT with a 190 ns round trip works on release 1.4 and fails on
       release 1.5. Keeping 208.8 ns would take a depth of 28.
     - high
     - No change. The grade's function is release 1.4's cycle for cycle,
       so the depth stays 24, as the chip asked. The grade's section and
       "Haro-FCM integration notes" state the 180 ns, and a pin above it
       needs release 1.4.
     - \-
   * - S2
     - With the macro and the read register clocked together the read
       leaves -0.01 ns, and the added buffer gives at least 0.086 ns with
       the early derate, so about 0.08 ns is certain. The rest of the
       0.189 ns comes from the tree's skew and common-path pessimism, as
       in run grade-1, and the ECO stage cannot repair a path without a
       cell.
     - medium
     - No change. Sign-off times every read path on the built tree with
       extracted parasitics, so a tree that clocked a read register ahead
       of its macro would fail there. The grade's sign-off gave the reads
       0.172 ns.
     - Sign-off slack of runs grade-3 and sign-25: 0.172 ns at the record
       buffer's reads
   * - S3
     - Each split leaf now drives a buffer, so it may count as a clock
       trunk, which must route on Metal4 and Metal5 only, while it still
       reaches other registers on lower metal.
     - not a fault
     - The rule script counts a clock net as a trunk only when it clocks
       no register, so a split leaf that keeps a register stays a leaf. A
       leaf that lost every register is a trunk, and the routing stage
       moves every trunk to Metal4 and Metal5.
     - ``make record-rules``: 0 clock-trunk, 0 padding and 0
       reserved-track violations on runs grade-3 and sign-25
   * - S4
     - The read registers are scan flops, and their scan inputs come from
       registers on the normal tree, so their hold loses up to 0.137 ns.
     - not a fault
     - The buffers go in before the tree step's hold repair, which sees
       them. Hold is met in both modes at both corners.
     - Sign-off hold of runs grade-3 and sign-25: 0.090 ns at fast, in ``func`` and
       ``shift``
   * - S5
     - Current rises by at least 8.70 / 7.50 on the same grid, so the
       static IR drop must be measured again.
     - not a fault
     - Measured by sign-off on the grade's activity.
     - Sign-off IR drop of runs grade-3 and sign-25: 0.122%
   * - S6
     - The power estimate keeps release 1.4's energy per cycle and scales
       leakage with it, and the margin to 33.0 mW is 0.8 mW.
     - low
     - The section calls 32.2 mW an estimate and gives the measured figure.
     - Sign-off power of runs grade-3 and sign-25: 31.0 mW
   * - S7
     - The paths out of the late registers lose more than the buffer's
       delay (``frec_data`` 0.18 ns, ``u_bitmap.dout`` 0.31 ns).
     - low
     - The losses compare two runs whose repair also differs. The section
       says so. Both keep more than a nanosecond.
     - Path report of runs grade-1 and grade-2
   * - S8
     - Run grade-0's worst path, 0.079 ns, is in no group of the table.
     - low
     - The table has a row for the clock-gate enables, where that path
       ends.
     - Path report of run grade-0
   * - S9
     - The port-register window of 2% of the period is 0.15 ns at 7.50 ns,
       and the section gave run grade-1's mean for run grade-2.
     - low
     - The section gives each run's own mean and the registers' arrival
       against 2% of the period.
     - Sign-off clock check of runs grade-3 and sign-25
   * - S10
     - "Sizes logic only" describes one result, not a setting, and nothing
       said that the checks run again after the ECO round.
     - low
     - The section says what the round may do, and that sign-off and the
       own checks run on its result. The round keeps the padding rules
       and routes on Metal2 to Metal5.
     - Sign-off and the own checks of runs grade-3 and sign-25

The reviewer could not settle from the text the reset recovery and
synchronizer figures at 133 MHz, the grade's utilization and rule counts,
or the macros' clock arrival against the port window. Sign-off's
``crossings``, ``slack`` (recovery and removal included) and ``clocks``
checks cover them on the grade's layout, and the own checks give the rule
counts.

Review of release 1.6's register port
-------------------------------------

Release 1.6 mends two faults of the RTL that releases 1.4 and 1.5 share.
The sequencer's ``ISSUE_GAP`` pulse change keeps the architecture and was
checked by simulation alone (see ``runs/release-1.6.rst``). The register
port's new reset crossing changes how the two reset domains meet, so one
reviewer was given only the requirements, the new texts of "Haro-FCM
interface" ("Register handshake", "Resets"), "Haro-FCM specification,
Resets" and "Haro-FCM integration notes, Resets", and the port's RTL before
and after. The reviewer worked cases by hand and ran about 100,000 random
accesses on a zero-delay bench with both reset synchronizers, a register
model that answers in one cycle, unique tags on every access, and a variant
whose synchronizer first flops take a random value when their input moved
within 0.3 ns of the edge. No vector reset, of any phase or width from
0.5 ns to 2 us, broke the new crossing: a stale acknowledge was never taken
after the third ``clk_cfg`` edge after the fall and always carried data
from before the reset, and no access was lost, doubled or hung. The
vector-reset path passed with ``clk_cfg`` from 5 to 200 ns and ``clk_vec``
from 3 to 30 ns. The review came after the RTL and the testbench were
written and before the release layout. Four faults of the agent reset
came out, all in release 1.5 as well, since the agent's state machine did
not change.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - finding and failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A1
     - A write of register 5 is acknowledged, and the master keeps
       ``cfg_req`` up for three more cycles, as the handshake allows.
       ``rst_cfg_n`` pulses for 10 ns meanwhile. Out of reset the agent
       sees ``cfg_req`` high and no acknowledge, and starts the write
       again. The master, seeing ``cfg_ack`` at 0, offers a write of
       register 6, which takes the repeated write's acknowledge and is
       never done.
     - high
     - Not mended in release 1.6, which mends only its two faults.
       "Haro-FCM interface, Resets" and the integration notes now require
       ``cfg_req`` low from the fall of ``rst_cfg_n`` until after it rises,
       and state what happens otherwise. The reviewer's runs were clean
       under that rule. Open for the next functional change.
     - Reviewer's random runs; no testbench test
   * - A2
     - A read is cut off by a 1.7 ns ``rst_cfg_n`` pulse after the vector
       side took it. Its acknowledge still pulses, the agent's
       synchronizer catches it after the reset, and the next access (a
       write offered in the first cycle after the reset) takes it, with
       the read's data, before the write is done. A back-to-back master
       then stays one access behind. The window is pulses shorter than
       3 ``clk_vec`` cycles less one ``clk_cfg`` cycle.
     - high
     - Not mended in release 1.6. The interface and the integration notes
       now require ``rst_cfg_n`` low for at least three ``clk_cfg``
       cycles. A tag that pairs each acknowledge with its request would
       remove the rule.
     - Reviewer's random runs; no testbench test
   * - A3
     - The holding registers load whenever ``cfg_req`` is high in the
       agent's idle state, and the agent is idle during its reset. A
       write cut off by a 2 ns ``rst_cfg_n`` pulse, followed by a new
       request in the first cycle after it, is served by the vector side
       with the new request's address and data, or a mix of both.
     - high
     - Not mended in release 1.6. Under the rule of A1 and A2 the holding
       registers cannot load while the vector side copies them. The
       specification says where the agent still loads during its reset.
     - Reviewer's random runs; no testbench test
   * - A4
     - A master that keeps an unacknowledged write up through a long
       ``rst_cfg_n`` gets it done twice, before the reset without an
       acknowledge and again after it.
     - medium
     - The interface states it and the rule of A1 avoids it.
     - Reviewer's random runs
   * - A5
     - The specification said that a request is never served twice, but
       a request whose acknowledge the vector reset cancels was served
       before the reset and is served again after it.
     - medium
     - Corrected: an acknowledge is never taken twice, and the repeated
       service is stated.
     - ``+test=vec_reset_phases``
   * - A6
     - A comment in the port spoke of two gates that open during reset,
       the specification left ``pch_valid`` out of its list, the
       argument that a reset changes only one state bit rests on
       synthesis keeping the written state codes, and the integration
       notes' reset budget did not add up.
     - low
     - The comment, the list and the budget are corrected. The
       synthesized netlists keep the two state flops as written, which
       nothing enforces.
     - \-
