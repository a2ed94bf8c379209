Haro-FCM specification
======================

Haro-FCM is the fail capture and pattern-compare block of our 16-pin tester
chip. It takes test vectors from the pattern fetch unit, runs repeats, loops
and conditional branches out of a loop buffer, drives one vector a cycle to
the 16 pin formatters, and compares what their comparators return under
mask. Every fail is logged twice, as compacted count-plus-address records
that drain to the fail memory controller and as a 1,024-bucket bitmap with a
fail counter per pin. The block is built in IHP SG13G2 and runs at 115 MHz
at the slow corner, and from release 1.5 on it is laid out for 133 MHz
("133 MHz grade").

What is seen at the ports and registers, with the cycle timing that a
testbench needs, is given in "Haro-FCM interface", and this document does
not repeat it. Every derived figure here shows its derivation. Figures from
the SRAMs come from the slow (1.08 V, 125 C) and fast (1.32 V, -55 C)
Liberty files shipped with the macros. A measured figure names the run or
commit that made it.

Level and names
---------------

The block is hardened as one flat level. At about 30,000 cells and seven
macros a partition buys us nothing, and the one-cycle match path crosses the
die, so we keep it flat and flat timing across a hierarchy does not arise.

=================================== ======================================
item                                name
=================================== ======================================
top module and hardened level       ``haro_fcm``
vector clock, 115 MHz (8.70 ns)     ``clk_vec``
register-port clock, 50 MHz         ``clk_cfg``, asynchronous to ``clk_vec``
resets, active low, one per domain  ``rst_vec_n``, ``rst_cfg_n``
modes                               ``func``, ``shift``
sizing parameter                    ``ALIGN_DEPTH``, 24 to 40, set to 24
=================================== ======================================

Ports are grouped by prefix, one interface to a prefix. The full list is in
"Haro-FCM interface, Ports".

======= ============================== ===== ==========================
prefix  interface                      edge  outside budget (``func``)
======= ============================== ===== ==========================
vec\_   vector stream in               north 3.9 ns in and out
pch\_   pin-channel bus                south 3.1 ns in and out
frec\_  fail-record stream out         east  4.3 ns in and out
cfg\_   register port on ``clk_cfg``   west  10 ns in and out
scan\_  scan enable, mode and chains   west  timed in ``shift``
======= ============================== ===== ==========================

``clk_cfg``, ``rst_cfg_n`` and ``rst_vec_n`` are on the west edge.
``clk_vec`` enters at the middle of the south edge, between pins 7 and 8,
because most of its registers sit in the south band. Every input is driven
by ``sg13g2_buf_4`` in the constraints, and every output is loaded with
10 fF (``pch_``) or 20 fF (all others).

Clocks and modes
----------------

============ =========== =========== =====================================
mode         ``clk_vec`` ``clk_cfg`` case analysis
============ =========== =========== =====================================
``func``     8.70 ns     20 ns       ``scan_mode`` = 0
``shift``    40 ns       40 ns       ``scan_mode`` = 1
============ =========== =========== =====================================

The two clocks are asynchronous in both modes, and every crossing goes
through ``fcm_sync`` or the four-phase handshake of the register port. ``scan_en`` is never a constant in the constraints. It is an input timed
against both clocks in both modes, so its buffer tree and the clock gates'
test enables get setup and hold checks. Every mode is timed at the slow corner with maximum
RC and at the fast corner (1.32 V, -40 C for the cells) with minimum RC,
with 5% derate early and late on cells and nets, 0.26 ns setup uncertainty
and 0.05 ns hold uncertainty. The ``clk_vec`` tree has an insertion delay of
at most 2.7 ns and a skew of at most 0.6 ns.

Memories
--------

============================ ====================================== ==========================================
instance                     kit macro                              use
============================ ====================================== ==========================================
``u_lbuf0``, ``u_lbuf1``     RM_IHPSG13_1P_512x64_c2_bm_bist        loop buffer, 1,024 x 64, index bit 0 picks the macro
``u_lstate``                 RM_IHPSG13_1P_64x64_c2_bm_bist         loop stack below the levels in registers  
``u_frbuf0``, ``u_frbuf1``   RM_IHPSG13_2P_512x32_c2_bm_bist        record buffer, 512 x 64 as low and high halves, write on A, read on B
``u_bmap0``, ``u_bmap1``     RM_IHPSG13_2P_512x16_c2_bm_bist        bitmap, 1,024 buckets x 16 pins, bucket bit 0 picks the macro, read on A, write on B
============================ ====================================== ==========================================

Every macro sits in a wrapper in the top as instance ``u_macro``. The
wrapper ties the BIST pins to 0, ``A_DLY`` and ``B_DLY`` to 1 as the
datasheet recommends, and the bit masks to all ones. DOUT leaves the
wrapper unregistered as ``rdata``, and the user puts a flop right on it.

The kit's datasheets describe no conflict handling, and the simulation
models hide a conflict, so the wrappers carry assertions in its place. The
single-port wrappers assert that ``rd_en`` and ``wr_en`` are never 1
together. The two-port wrappers assert against a read and a write of one
address at one edge whose read data is then used. The bitmap never uses
the read data of such a read.

The figures below come from the macros' Liberty files at a 10 fF load and
a clock slew of 0.107 ns (slow) or 0.066 ns (fast). At that point the clock
to DOUT equals the figure in section "Timing Characteristics" of the kit's
datasheets "RM_IHPSG13_1P_512x64_c2_bm_bist",
"RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist" and
"RM_IHPSG13_2P_512x16_c2_bm_bist". Input constraints are the worst of rise
and fall at the smallest slews, where the hold requirement is largest.

================= ============== ============== ============== ==============
figure            1P 512x64      1P 64x64       2P 512x32      2P 512x16
================= ============== ============== ============== ==============
clock to DOUT     6.48 / 2.37 ns 5.22 / 1.91 ns 6.62 / 2.41 ns 6.42 / 2.35 ns
address setup     -0.59 / -0.18  same           same           same
address hold      0.85 / 0.34 ns same           same           same
data, mask hold   1.05 / 0.41 ns 1.05 / 0.41 ns 1.03 / 0.40 ns 0.81 / 0.32 ns
enable setup      0.46 / 0.21 ns same           same           same
enable hold       0.42 / 0.19 ns same           same           same
================= ============== ============== ============== ==============

Each cell gives slow / fast. Address setup is negative (ns), because the
macro delays its clock internally, so the address may settle slightly after
the edge at the slow corner. We count it as zero in the budgets.

Units and data flow
-------------------

====================== ===================================== =====================================================
instance               module                                job
====================== ===================================== =====================================================
``u_vec_in``           ``fcm_vec_in``                        skid buffer and 4-entry FIFO behind ``vec_``, registered ``vec_ready``
``u_seq``              ``fcm_seq``                           program counter, repeats, loops, branches, loop stack, write queue, issue register
``gen_pin[p].u_pin``   ``fcm_pin_slice``                     output registers, comparator capture, alignment line, compare under mask, one per pin
``u_match``            ``fcm_match``                         merge of the vectors decided in a cycle into match and fail
``u_fail_align``       ``fcm_fail_align``                    per-pin fail slots, the vector tag line and each vector's decision
``u_compact``          ``fcm_compact``                       folds repeated fails into records, writes the record buffer
``u_frec_out``         ``fcm_frec_out``                      drains the record buffer onto ``frec_``
``u_bitmap``           ``fcm_bitmap``                        bucket mapping, read-modify-write with forwarding, fail counters, clear sweep, unload
``u_regs``             ``fcm_regs``                          register file in the ``clk_vec`` domain
``u_cfg_port``         ``fcm_cfg_port``                      ``clk_cfg`` agent and its four-phase crossing
``u_rst_vec``          ``fcm_reset_sync``                    synchronized ``clk_vec`` reset
``u_rst_cfg``          ``fcm_reset_sync``                    synchronized ``clk_cfg`` reset
====================== ===================================== =====================================================

A vector is 64 bits, with expect-low, expect-high and mask for the 16 pins
in bits 47:0 and the sequencing field in bits 63:48. The DUT address
travels beside it. While the stream runs straight, each vector is issued
from the input path and written into the loop buffer through a write
queue of one entry per macro. Repeats, loops and branches issue from the
loop buffer again.

The two loop-buffer macros are interleaved on index bit 0. Each queue entry
holds the last streamed vector for its macro and also serves a replay of
that vector before it is written, and a queued write waits for a cycle in
which its macro is not read. A loop
entered straight from the stream therefore issues without a gap, and a
single-port macro never sees two accesses in one cycle. A one-vector repeat
holds the issue register.

The top six levels of the loop stack (count, return index and start DUT
address) are held in registers, where the architecture had two. ``u_lstate`` keeps
the levels below them and refills the register levels one read a cycle,
issued as soon as the loop ends that the next fetch may take would leave
room, so no branch decision and no single loop end waits for an SRAM read.
Two register levels were not enough: two loops ending together, followed
by more loop ends within the three cycles of a refill, left the fetch
waiting for the stack memory. One read a cycle still brings back only one
level a cycle, and a fetch after a vector at which two loops end and the
inner one closes needs both levels. When closings outrun the reads, for
example in four vectors in a row that each end two loops, that fetch waits
a cycle and leaves a cycle without a vector at ``pch_``. "Haro-FCM
interface, Sequencing field" gives the exact rule. We keep the wait and
record it in the sticky bit ``STATUS.ISSUE_GAP``, so that the host knows
that the DUT's timing moved. At most 66 loops are open at once, as
"Haro-FCM interface, Sequencing field" states. Because the loop buffer holds vectors only, a
replayed vector's DUT address is rebuilt as its loop's start address plus
its offset in the loop. A streamed loop body whose addresses do not step by
one sets ``ADDR_STEP``.

A loop closes once its last pass has been fetched. The sequencer decides
the end of a pass in the cycle after it fetches the pass's last vector, and
normally pops the loops that end there with the fetch of the vector that
follows. When that vector is the next one from the stream and the input
FIFO is empty, release 1.2 pops them in that cycle without a fetch
(``close_now`` in ``fcm_seq``). The fetch index then points at the last
streamed vector, so the next streamed vector is fetched as a straight
vector, and a one-bit flag makes that vector's expected DUT address the one
the closed loop would have gone on with. Releases 1.0 and 1.1 popped only
with a fetch, so a pattern that ended on a loop end kept the loop open, and
``IDLE`` low, until one more vector arrived. Because a close without a
fetch frees the decision for the next cycle, a third loop that ends on the
same last vector is decided in the cycle after, which "Haro-FCM interface,
End of a pattern" allows when the stream stays empty.

Each pin slice delays its expected data by ``PIN_DELAY[p]`` and compares it
with the captured comparator bits. Each fail bit goes into a per-pin slot
indexed by vector, and the slots are read ``COMPARE_LATENCY`` cycles after
issue, with the vector's tag (valid and DUT address) from the tag line. The
records, the bitmap and the counters thus see the 16 results of one vector
in one cycle.

The match decision is taken per vector in the same structure. Each tag
entry also keeps the vector's watch bit and epoch, a fail bit that ORs the
pin fails written for it, and the cycle in which its slowest compared pin
is in (its decision delay L, the largest ``PIN_DELAY`` among the pins with
mask 0 and an expected level, taken from the issue register). In that
cycle the entry is decided, and ``fcm_match`` merges the entries decided in
the cycle. The first design merged the 16 registered compares directly,
and with unequal delays each pin's term belonged to a different vector, so
a loop could exit on a vector that never matched. ``PIN_DELAY`` takes effect from
a shadow register only while ``STATUS.IDLE`` is 1, and the hardware derives
``COMPARE_LATENCY`` from the largest ``PIN_DELAY`` in use.

Unit boundaries
---------------

The RTL is split between two owners. The vector side holds ``fcm_vec_in``,
``fcm_seq``, ``fcm_match``, ``fcm_pin_slice`` and the single-port wrappers.
The logging side holds the primitives, the two-port wrappers, the fail
alignment, compactor, record drain, bitmap, registers and the register
agent. The names below are fixed, with one addition in release 1.3:
``fcm_vec_in``, ``fcm_seq``, ``fcm_compact``, ``fcm_bitmap`` and
``fcm_cfg_port`` gained a ``test_enable`` input for their new clock gates.

Every unit in the ``clk_vec`` domain has the ports ``clk`` and ``rst_n``
(the synchronized vector reset, asserted asynchronously, active low). A
unit that gates a clock has a ``test_enable`` input, which the top ties to
``scan_en``. The wrappers are instantiated in the top and the units get
their signals as ports. ``scan_out`` is tied low and ``scan_in`` is unused
in the RTL until the chains are stitched after placement.

Primitives
~~~~~~~~~~

==================== ===================================================== ==========================================
module               ports                                                 behaviour
==================== ===================================================== ==========================================
``fcm_clock_gate``   ``clk``, ``enable``, ``test_enable``, ``gated_clk``   ``sg13g2_slgcp_1`` (GATE = enable, SCE = test_enable)
``fcm_sync``         ``clk``, ``rst_n``, ``d``, ``q`` (``WIDTH``, 1)       two flops, reset to 0
``fcm_reset_sync``   ``clk``, ``rst_async_n``, ``scan_mode``, ``rst_n``    asserts asynchronously, releases after two flops, follows ``rst_async_n`` when ``scan_mode`` is 1
==================== ===================================================== ==========================================

SRAM wrappers
~~~~~~~~~~~~~

All four wrappers have the ports ``clk``, ``rd_en``, ``rd_addr``,
``rdata``, ``wr_en``, ``wr_addr`` and ``wdata``. The bitmap wrapper also
takes ``rdata_used``, which the bitmap drives to 0 in the cycle after a
read whose data it discards, the cycle in which ``rdata`` is valid. Its
assertion fails when a read and a write of one word at one edge are
followed by ``rdata_used`` at 1.

===================== ========== ==================== ===================================================
wrapper               owner      macro ports          assertion
===================== ========== ==================== ===================================================
``sram_sp_512x64``    vector     single port          ``rd_en`` and ``wr_en`` never 1 together
``sram_sp_64x64``     vector     single port          ``rd_en`` and ``wr_en`` never 1 together
``sram_2p_512x32``    logging    write A, read B      no read and write of one address at one edge whose data is used
``sram_2p_512x16``    logging    read A, write B      the same, marked by ``rdata_used``
===================== ========== ==================== ===================================================

Issue timing
~~~~~~~~~~~~

Cycles are those of ``clk_vec``, edge n followed by cycle n. A vector
fetched at edge F (the edge at which the loop-buffer macro takes its
address, or the stream head is taken) is in the DOUT flop at edge F + 1,
in the issue register at edge F + 2, and in the output registers at edge
F + 3, so it is seen at ``pch_`` in cycle F + 3.

``fcm_seq``'s issue register drives ``iss_valid``, ``iss_exp_lo[15:0]``,
``iss_exp_hi[15:0]``, ``iss_mask[15:0]``, ``iss_addr[23:0]``,
``iss_index[9:0]``, ``iss_watch`` and ``iss_epoch``, valid in cycle F + 2.
The pin slices take the expectations and the mask, and the fail alignment
takes the whole issue register.
``fcm_seq`` also owns the ``pch_valid`` output register, which is
``iss_valid`` registered.

Pin slice
~~~~~~~~~

``fcm_pin_slice`` has the parameter ``ALIGN_DEPTH``.

=================================================== ====== =====================================================
port                                                dir    meaning
=================================================== ====== =====================================================
``clk``, ``rst_n``, ``test_enable``                 in     
``pin_delay[5:0]``                                  in     this pin's ``PIN_DELAY`` in use, 1 to ``ALIGN_DEPTH``
``iss_valid``                                       in     from the issue register
``iss_exp_lo``, ``iss_exp_hi``, ``iss_mask``        in     this pin's bit of the issue register
``pch_exp_lo``, ``pch_exp_hi``, ``pch_mask``        out    registered, 0, 0 and 1 when nothing is issued
``pch_cmp_lo``, ``pch_cmp_hi``                      in     comparator bits
``cmp_valid``, ``cmp_fail``                         out    registered compare
=================================================== ====== =====================================================

For the vector loaded into the output register at edge n, the slice
samples ``pch_cmp_lo`` and ``pch_cmp_hi`` into its capture register at edge
n + ``PIN_DELAY`` and loads the compare register at edge
n + ``PIN_DELAY`` + 1. The ``cmp_`` outputs in cycle c therefore belong to
the vector seen at ``pch_`` in cycle c - ``PIN_DELAY`` - 1. ``cmp_fail`` is
the fail equation of "Haro-FCM interface, Vector format", and ``cmp_valid``
is 1 only for an issued vector.

Decision and vector input
~~~~~~~~~~~~~~~~~~~~~~~~~

``fcm_fail_align`` gives, for each of its 26 tag entries,
``decide_now[e][i]`` (a watched entry of epoch e decided in this cycle,
from a register) and ``decide_fail[i]`` (its fail bit). ``fcm_match`` is
combinational. It takes these with ``cur_epoch`` and ``watch_open``, and
gives ``match_now`` (a watched vector of the current epoch passes) and
``fail_now`` (one fails). ``fcm_seq`` uses them in cycle c for the fetch at
edge c + 1. A new watched loop clears the watch of the entries of the
other epoch, so loops two apart, which share an epoch value, cannot mix.

``fcm_vec_in`` has the ports ``clk``, ``rst_n``, ``hold``, ``vec_valid``,
``vec_ready``, ``vec_data[63:0]``, ``vec_addr[23:0]``, ``head_valid``,
``head_data[63:0]``, ``head_addr[23:0]``, ``head_pop`` and ``empty``.
``vec_ready`` comes from a flop and is 0 while ``hold`` is 1 and during
reset.

Between the two sides
~~~~~~~~~~~~~~~~~~~~~

=================================================== ============ =====================================================
signal                                              direction    meaning
=================================================== ============ =====================================================
``iss_valid``, ``iss_addr``, ``iss_index``          to logging   issue register, registered again by the logging side in step with ``pch_``
``cmp_valid[15:0]``, ``cmp_fail[15:0]``             to logging   from the slices
``seq_idle``                                        to logging   no vector waiting in ``fcm_vec_in``, none in fetch, issue or output, no loop open
``addr_step_set``, ``match_timeout_set``            to logging   one-cycle pulses for the sticky status bits
``stack_overflow_set``                              to logging   one-cycle pulse
``issue_gap_set``                                   to logging   one-cycle pulse, a cycle after a fetch waited only for the stack memory with the next vector ready
``loop_count[127:0]``                               to vector    ``LOOP_COUNT[k]`` at k*16 +: 16
``pin_delay[95:0]``                                 to vector    ``PIN_DELAY`` in use, pin p at p*6 +: 6, always 1 to ``ALIGN_DEPTH``
``stream_hold``                                     to vector    to ``fcm_vec_in.hold`` and the gate on the stream head, during the ``CLEAR`` sweep
=================================================== ============ =====================================================

The register file applies the ``PIN_DELAY`` shadow only while the block is
idle, so ``pin_delay`` never changes under a pattern.

Pipeline
--------

The match decision runs in one cycle from the decision registers in the
tag line, through the merge over the entries and the branch select, to
the loop-buffer address pins. The table follows the state of a vector's
slowest compared pin to the first vector of a taken exit at ``pch_``,
counted from the edge that samples the comparator bits.

===== ========================================================
edge  stage
===== ========================================================
0     comparator bits sampled into the capture register
1     compare register (``cmp_``)
2     fail slot and the entry's fail bit, decision in the cycle after
3     loop-buffer macro takes the new address (the fetch)
4     DOUT flop at the macro
5     issue register
6     output register, vector seen at ``pch_``
===== ========================================================

That is six cycles for every vector, whatever the delays of its pins,
against the specification's limit of seven. A one-vector body held in the
issue register leaves after four. Collecting the vector's pins costs the
one cycle over the first design's five, and the merge now starts from
registers next to the sequencer's side of the band, not from the 16 pin
slices spread along it.

Alignment depth and round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``PIN_DELAY[p]`` counts the cycles from pin p's output register to its
capture register, so the round trip that depth 24 absorbs is
24 x 8.70 ns = 208.8 ns, from the edge that launches ``pch_`` to the edge
that samples ``pch_cmp_``. At the accepted range of depths this is
208.8 ns to 40 x 8.70 = 348.0 ns, and the planned depth of 32 would have
absorbed 278.4 ns. Synthesis put depth 32 at 35,162 cells and depth 24 at
29,950, the nearest to the planned 30,000 (the synthesis record in runs/),
so the depth is 24.

Three fixed stages lie between issue and the read of the fail slots
(issue to output register, capture to compare, compare to slot), so
``COMPARE_LATENCY`` is the largest ``PIN_DELAY`` in use plus 3. The slots
and the tag line are indexed by the cycle in which the vector is seen at
``pch_``. A tag is written one edge after that cycle and read D + 2 cycles
after it, for a largest delay D, so the entry is written again only after
``ALIGN_DEPTH`` + 2 = 26 cycles, and that is the number of entries. Sizing
them for ``ALIGN_DEPTH`` alone would absorb only 21 cycles (183 ns).

Depth sets flops in three places. Each alignment line holds three bits a
vector (valid, expect-low and expect-high under mask), so the 16 lines
take 16 x 3 x 24 = 1,152 flops. The fail slots take 16 x 26 = 416. A tag
entry holds 24 bits of address, valid, epoch, six bits of decision time,
and the watch, fail and two decided bits, 36 in all, so the tag line takes
36 x 26 = 936. That is about 2,500 flops at depth 24, and each step of
depth adds 16 x 3 + 16 + 36 = 100 flops.

Bitmap read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~

The bitmap update runs read, capture, merge and write in four stages. A
bucket hit again one, two or three cycles after an earlier update takes
the newest merged word from the merge stage, the write stage or the last
two written words. A port A read of a bucket that port B writes at the same
edge is therefore never used, and every update sees every earlier one.

Updates that read own port A. A ``BITMAP`` register read takes port A
only in a cycle in which no update reads that macro, and it waits at most
eight cycles for one. A read that finds no free cycle is acknowledged with
``BUSY`` and does not touch the macro. We chose this over a read that
waits, because a pattern that fails at full rate into distinct buckets
of one macro keeps port A busy in every cycle, and a waiting read would
then hold the register port, and with it every other register access,
until the pattern ends. Giving the read priority instead would lose the
old word of an update.

``CLEAR`` waits for the block to be idle with the stream still open. In
the first idle cycle the fail counters are zeroed and the sweep starts.
During the sweep the sequencer's view of the stream head is gated off
and ``vec_ready`` falls, so no vector is issued and no update meets the
sweep on port B. A vector that the stream delivers while ``vec_ready``
falls stays in the input FIFO. An earlier version held the stream while
it waited for idle, which deadlocked when a loop body was still arriving.

Compactor
~~~~~~~~~

The compactor keeps four open records in a queue ordered by age, each a
DUT address, 16 fail bits and a 16-bit count. A failing result is compared
with all four in its cycle. On a hit with a count below 65,535 the count
goes up. Otherwise the result opens a record at the young end, and when
the queue is full, the oldest record moves to the record register, which
writes the buffer in the next cycle (or drops the record when the buffer
is full). In a cycle without a result the oldest record moves out the
same way. Records therefore leave in the order in which they were opened,
one a cycle at most, which keeps the buffer's single write port enough.

Four records fold a loop whose failing vectors fail the same way on every
pass, as long as no more than four distinct (address, fail bits) pairs
are open at once. A loop with more failing vectors than that writes one
record a fail, because each new record pushes out the oldest. The vectors
are never held back for a full record buffer, since a pause at ``pch_``
would change the DUT's timing. Records that find the buffer full are
dropped and counted.

Resets
------

Each domain has its own reset, asserted asynchronously and released through
``fcm_reset_sync`` in its own domain. The behaviour at the ports is given in
"Haro-FCM interface, Resets". Inside the block it rests on the rules below.

While ``rst_vec_n`` is low, ``vec_ready``, ``pch_valid`` and
``frec_valid`` are 0 and the pin outputs are idle, so no port accepts a
transfer. The register port
keeps the two resets apart: no register takes data from a flop that the
other domain's reset clears, except the first flop of a synchronizer
(``make reset-crossings``). The agent has no copy of ``rst_vec_n``, and its
acknowledge and restart synchronizers have no reset, so they follow the
vector side through either reset. A vector reset clears the acknowledge
level, but an acknowledge that the agent's synchronizer has already taken
is still used. Its data is right, because ``cross_rdata`` has no reset and
is written one ``clk_vec`` cycle before the acknowledge rises.

Coming out of reset, the vector side serves no request until it has
exchanged a four-phase restart handshake with the agent. It starts in
``VEC_START`` with ``cross_restart`` low, waits for ``cross_restart_ack``
to be low, raises ``cross_restart``, and goes to ``VEC_IDLE`` once
``cross_restart_ack`` is high. The agent raises ``cross_restart_ack`` when
it sees the restart level and has no acknowledge left to take in that
cycle. The restart level rises at least one ``clk_vec`` cycle after the
release, so an acknowledge from before the reset reaches the agent at least
one ``clk_cfg`` edge before the restart does, and is taken first or is gone
by the time the vector side serves again. An acknowledge is therefore never taken twice, and
``cross_rdata`` never changes under an acknowledge that the agent may still
take. A request whose acknowledge the reset cancelled was served before the
reset and is served again after it, as the interface says, so an effect
that the vector reset does not undo happens twice. ``VEC_DONE`` (2'b10) and ``VEC_START`` (2'b11) differ in bit 0 alone,
and the gate of ``cross_rdata`` opens only in ``VEC_BUSY`` (2'b01), so a
reset while an acknowledge is out leaves that gate shut. A reset at the edge
that writes ``cross_rdata`` can leave wrong data there, but no acknowledge
follows it.

.. list-table::
   :header-rows: 1

   * - signal
     - from, reset
     - taken by
   * - ``cross_req``
     - agent, ``rst_cfg_n``
     - ``u_req_sync`` on ``clk_vec``
   * - ``hold_we``, ``hold_addr``, ``hold_wdata``
     - agent, none
     - ``reg_we``, ``reg_addr``, ``reg_wdata``, once ``req_synced`` is 1
   * - ``cross_ack``
     - vector side, ``rst_vec_n``
     - ``u_ack_sync`` on ``clk_cfg``, without reset
   * - ``cross_rdata``
     - vector side, none
     - ``cfg_rdata``, once ``ack_synced`` is 1
   * - ``cross_restart``
     - vector side, ``rst_vec_n``
     - ``u_restart_sync`` on ``clk_cfg``, without reset
   * - ``cross_restart_ack``
     - agent, ``rst_cfg_n``
     - ``u_restart_ack_sync`` on ``clk_vec``, without reset

While ``rst_cfg_n`` alone is low, the vector side runs on with its last
configuration. The agent's address, write-data and read-data holding
registers have no reset, so a request that has reached the ``clk_vec`` side
completes there once with stable data. ``cfg_ack`` stays low until the
agent leaves reset. This rests on the rule of "Haro-FCM interface, Resets"
for the agent reset (at least three ``clk_cfg`` cycles, with ``cfg_req``
low). During its reset and the two edges of its release the agent still
loads the holding registers when ``cfg_req`` is high, and a request held up
through the reset is started again.

The bitmap macros are not cleared by reset. A pattern starts with
``CLEAR``.

Scan and test
-------------

The design has full scan and clock gating. Flops are swapped for scan flops
after the floorplan and before the power grid, and stitched by location
after the first global placement into eight chains, seven on ``clk_vec``
and chain 7 on ``clk_cfg``. No chain mixes the domains or ends on the first
stage of a synchronizer. ``scan_en`` gets its own buffer tree.

In ``shift``, ``scan_mode`` is 1, which holds both resets off through the
bypass of ``fcm_reset_sync``, and ``scan_en`` at 1 opens every clock gate
through its test enable. The SRAMs are not in the chains. Their BIST pins
are tied off, so they are tested only through the functional paths.

Clock gates
~~~~~~~~~~~

Every clock gate is an ``fcm_clock_gate``, which holds one
``sg13g2_slgcp_1``. Its latch takes GATE or SCE while CLK is low and passes
CLK while it holds 1. The top ties the test enable (SCE) to ``scan_en``,
so in ``shift`` every gated register is clocked and shifts with its chain.
The plain ``sg13g2_lgcp_1`` has no test enable and would need an OR gate in
front of GATE.

=============================================== ===== =============== =========
gate                                            count registers each  registers
=============================================== ===== =============== =========
``gen_pin[p].u_pin.u_line_gate``                16    48              768
``u_fail_align.gen_tag[i].u_gate``              26    32              832
``u_regs.gen_loop_count[k].u_gate``             8     16              128
``u_frec_out.u_load_gate``                      1     56              56
total                                           51                    1,784
=============================================== ===== =============== =========

The kit's Liberty marks ``sg13g2_slgcp_1`` ``dont_use`` and ``dont_touch``,
and ``sg13g2_lgcp_1`` ``dont_use``, and gives no reason. Neither do its
release notes or datasheets. We place the gates by hand, synthesis keeps
them, and the layout stages never choose the cell for repair. Sign-off
times the cell's own setup and hold checks of GATE and SCE against the
rising edge of CLK among its setup and hold items. On run base-1 the worst
slack in ``func`` was (see ``runs/clock-gates.rst``):

====== ============ =========== =========== ==========
corner GATE setup   GATE hold   SCE setup   SCE hold
====== ============ =========== =========== ==========
slow   2.550 ns     1.018 ns    3.671 ns    1.369 ns
fast   3.563 ns     0.365 ns    5.252 ns    0.512 ns
====== ============ =========== =========== ==========

The flag leaves open whether it only keeps synthesis from mapping logic
onto an integrated gate or marks a fault in the cell. The cell passes the
kit's DRC and LVS in every sign-off run, but its timing tables have not
been checked against a transistor-level simulation.

Clock gating of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 takes 41.5 mW on the sign-off workload (run sign-14, on the
layout of run sign-16). Registers take 23.3 mW of it and the clock tree
9.9 mW, against 5.5 mW in the SRAMs and 2.8 mW in the other logic. Of its
6,154 registers, 1,784 sit behind one of the 51 gates above, and 4,613
change their output in fewer than 1% of the workload's cycles. A register
clocked every cycle takes about 4.9 uW at the typical corner and one
behind a closed gate about 0.6 uW, so release 1.3 gates the clocks of the
registers that hold their value. It keeps release 1.2's function, outline
and pins, and is built again from synthesis. Its RTL is release 1.2's
(``rtl/`` with the patches in ``eco/``) with the patches in ``pwr/`` applied
on top, so that releases 1.1 and 1.2 still build from their own RTL.

Each new gate follows the same rules:

- It is an ``fcm_clock_gate`` on its module's free-running clock, with
  ``scan_en`` on its test enable, as the 51 gates above. No gate is clocked
  by another gate.
- Its enable is the bank's own hold condition inverted: the OR of every
  condition under which one of its registers can take a new value, such as
  a write, a shift, a count, a synchronous clear, a ``CLEAR`` sweep or a
  copy from a shadow. Where that condition is deep, a simpler superset
  stands in.
- The registers keep their ``always_ff`` bodies, ``if`` conditions
  included, and only their clock changes. A gate that stays open therefore
  changes power, never function.
- Every new gate whose registers have a reset also opens while
  ``rst_vec_sync_n`` is low. These are 71 of the 76 gates, all on
  ``clk_vec``. The other five (``u_vec_in.u_input_gate``,
  ``u_seq.u_queue_gate``, ``u_seq.u_fetch_data_gate``,
  ``u_cfg_port.u_hold_gate`` and ``u_cfg_port.u_rdata_gate``) clock only
  registers without a reset. "Reset term" below says why the term was
  added and where it is still needed.
- Enables come from registers, from shallow logic behind them, or from a
  port through at most two gates. None is taken from SRAM read data, from
  the fetch decision (the close, pop and advance terms of ``fcm_seq``) or
  from the match decision, because the gate's latch must hold its enable
  before the rising edge at the gate, which comes earlier in the tree than
  at the registers.
- A bank of fewer than about eight registers is left free, unless it
  shares a neighbour's enable.

The new gates are listed below by unit, with their enables.
``make pwr-eq12`` proves release 1.3's netlist equal to release 1.2's
patched RTL with each gate read as the enable of its registers, from reset
and over every reachable state, which shows that no gate closes in a cycle
where one of its registers would change. The enable rates on the workload
and the expected saving of each group are in "Haro-FCM clock-gating table".
That table takes 0.6 uW for a register behind a closed gate, which is
conservative. A register whose gate never opens on the workload takes
about 8 nW (the loop counts).

=============================================== ===== ========= ==============================================================
gate                                            count registers enable
=============================================== ===== ========= ==============================================================
``u_seq.u_stack_gate``                          1     395       a push or spill wanted by stage 1, the loop end reached, a
                                                                match pass at the top with its first pass done, or a refill
                                                                landing (``level``, ``held``, ``depth``, ``stored``)
``u_seq.u_queue_gate``                          1     148       a head vector waiting while the stream may advance
                                                                (``queue_index``, ``queue_data``)
``u_seq.u_fetch_data_gate``                     1     64        the issue count at zero or held by a match, with a streamed
                                                                or queued candidate (``s0_data``)
``u_seq.u_count_gate``                          1     16        a repeat count left or loaded (``iss_left``)
``u_seq.u_match_gate``                          1     35        stage 1 pushing a match or branch level
                                                                (``match_start_addr``, ``match_length``)
``u_vec_in.u_input_gate``                       1     88        a transfer on the vector port (``input_entry``)
``u_fail_align.gen_fail_slot[p].u_gate``        16    26 each   a compare of pin p whose fail bit differs from its slot's
``u_fail_align.u_delay_gate``                   1     30        the largest delay of a pin group or of all pins about to
                                                                change (``group_max``, ``max_delay``)
``u_fail_align.u_watch_gate``                   1     26        a watched tag coming in, or a watched entry set
``u_fail_align.u_decide_gate``                  1     52        a watched entry or a decision set (``decide_now``)
``gen_pin[p].u_pin.u_valid_gate``               16    24 each   the output valid differing from the slot it writes
                                                                (``slot_valid``)
``u_compact.gen_open[i].u_gate``                4     58 each   a hit on record i, or a failing result with a free or full
                                                                queue, or no result with record 0 open
``u_compact.u_record_gate``                     1     56        the outgoing record differing from record 0
``u_compact.u_write_gate``                      1     26        a record written (``rec_wr_addr``, ``count_low``)
``u_compact.u_count_high_gate``                 1     16        a record written with the low count full
``u_compact.u_drop_gate``                       1     17        a record dropped (``drops_low``)
``u_compact.u_drops_high_gate``                 1     16        a record dropped with the low drop count full
``u_bitmap.gen_count[p].u_gate``                16    25 each   a ``CLEAR`` starting or waiting, or a fail of pin p
                                                                (``count_low``, ``count_high``, ``low_full``)
``u_bitmap.u_clear_gate``                       1     11        a ``CLEAR`` starting or under way (``clear_state``,
                                                                ``sweep_addr``)
``u_regs.u_write_gate``                         1     100       a register write (``delay_shadow``, ``bmap_shift``)
``u_regs.u_delay_gate``                         1     96        a pin delay differing from its shadow (``pin_delay``)
``u_cfg_port.u_hold_gate``                      1     29        the agent taking a request (``hold_we``, 12 bits of
                                                                ``hold_addr``, 16 of ``hold_wdata``, on ``clk_cfg``)
``u_cfg_port.u_rdata_gate``                     1     32        the agent waiting with the acknowledge synchronized
                                                                (``cfg_rdata``, on ``clk_cfg``)
``u_cfg_port.u_request_gate``                   1     29        the vector side idle with the request synchronized
                                                                (``reg_we``, 12 bits of ``reg_addr``, 16 of
                                                                ``reg_wdata``)
``u_cfg_port.u_answer_gate``                    1     32        the vector side busy with the register access done
                                                                (``cross_rdata``)
``u_frec_out.u_unread_gate``                    1     10        a record written or read, not both (``unread``)
``u_frec_out.u_read_gate``                      1     9         a record read (``rd_addr``)
``u_frec_out.u_level_gate``                     1     10        a record accepted or sent, not both (``record_level``)
total                                           76    2,775
=============================================== ===== ========= ==============================================================

With the 51 gates above, release 1.3 has 127 gates and 4,559 of its 6,154
registers behind them. These banks stay free:

- Registers that load in most cycles: the sequencer's pipeline and address
  registers (``advance`` is high in 94% of the workload's cycles), the
  issue and expected-data registers, the pin slices' output, capture and
  compare registers, the alignment line's slot pointers, its incoming tag
  and result registers (the 26 tag entries are behind the gates above),
  and the bitmap's pipeline words.
- ``u_vec_in.entry``, which shifts at every pop, and a pop follows the
  match decision. The only early superset, a non-empty queue, is high in
  97% of the cycles.
- ``dout0_q``, ``dout1_q`` and ``lstate_q``, which the RTL loads from
  their SRAM's read data every cycle. A gate on the read of the cycle
  before would be sound, since the macro holds its output between reads,
  but the equivalence proof sees the macro as a box with free outputs and
  could not decide it. ``match_exit_addr`` is left for the same reason (its
  hold needs an invariant the proof does not find), and ``u_bitmap.dout``
  follows SRAM reads.
- ``u_fail_align.group_decide``, whose gate cost 0.4 ns on the
  ``entry_decide`` path in the synthesis estimate.
- Banks of fewer than eight registers, such as the sticky status bits and
  the state machines of the register port.

The gated registers are scan flops like the others. In ``shift``
``scan_en`` opens every gate, so the chains shift through them. In
capture ``scan_en`` is 0 and each gate follows its enable, which is the
function's own hold, so a gated register captures what the function would
load.

Reset term
^^^^^^^^^^

The registers behind the gates reset asynchronously, so in silicon they
take their reset values while ``rst_vec_sync_n`` is low, whether their
clock runs or not. The term was added for the testbench of releases 1.2 and
1.3, which pulls both resets low 1 ns after time zero, before the first
clock edge. The two flops of ``fcm_reset_sync`` then go from their start
value to 0, and ``rst_vec_sync_n`` only falls if they started at 1, or at X
in four-state simulation. Sign-off's bench runs in two states and starts
every register at 0, so there the synchronized reset never falls, and a
register takes its reset value only at a clock edge while reset is low. A
closed gate withholds that edge, and the term opens it.

Release 1.4's testbench runs both clocks with both resets high for six
``clk_vec`` cycles, which is three rising edges of ``clk_cfg``, and only
then pulls the resets low. Each synchronizer holds 1 by then, so every
synchronized reset falls and clears the registers through their
asynchronous reset, as at power-up. The bench starts ``clk_cfg`` 52.2 ns
later in its phase and counts cycles from where the earlier bench started,
so the clocks meet the first reset exactly as before and every run prints
the same lines as with release 1.3's bench. The workload keeps its traffic
and its 4,605 cycles in sign-off's bench. The RTL's assertions are off
until the first reset falls, because the clocks now run on whatever state
the design starts in.

We checked the term with a copy of release 1.3's RTL that has it removed
from all 71 enables. The table gives the runs of the 12 sign-off runs on
each RTL. A two-state start of zeros is sign-off's bench. Random starts
use four seeds, and a start of ones sets every register and memory bit,
as sign-off's gate-level runs do on the netlists.

================ ============= =========================== ===================================
bench            simulation    release 1.3's RTL           RTL without the term
================ ============= =========================== ===================================
release 1.3      four states   12 of 12 pass               12 of 12 pass
release 1.3      two, zeros    12 of 12 pass               10 of 12 pass
release 1.3      two, random   12 of 12 pass, each seed    12 of 12 with two seeds, 0 of 12
                                                           with the other two
release 1.3      two, ones     12 of 12 pass               12 of 12 pass
release 1.4      four states   12 of 12 pass               12 of 12 pass
release 1.4      two, zeros    12 of 12 pass               12 of 12 pass
release 1.4      two, random   12 of 12 pass, each seed    12 of 12 pass, each seed
release 1.4      two, ones     12 of 12 pass               12 of 12 pass
================ ============= =========================== ===================================

From zeros, the two failing runs are ``vec_reset,cfg_reset,registers``
and ``replay_ends,issue_gap,pattern_end,pattern_end_reset,pattern_end_limits``.
Their first tests run with the pin delays as reset, and ``fcm_regs``
resets the delays and their shadows to 1, not 0. Without the term they stay
at 0 behind ``u_regs.u_write_gate`` and ``u_regs.u_delay_gate``, and the
runs fail at ``pch_`` and on ``frec_``. Removing the term from
``fcm_regs`` alone gives both failures, and removing it from any one of the
other seven files gives none. A random start that leaves the flops of
``u_rst_vec`` at 0 gives no falling reset at all, so any gated register
keeps its random value, and the two failing seeds failed every run. The
release 1.4 bench with its six cycles cut to none, or to one cycle, which
leaves the synchronizer at 0, fails the same two runs from zeros. The
clocks must therefore run for both synchronizer flops before the reset
falls.

Whether the term is still needed:

- Silicon does not need it. The asynchronous reset acts on its level, with
  or without a clock.
- Release 1.4's testbench does not need it. Every run passes without the
  term in both simulators and from every start above.
- Gate-level simulation from random states or ones does not need it with
  release 1.4's testbench, whose reset always falls from 1. With release
  1.3's testbench it was needed, as the random starts above show. Sign-off's
  gate-level runs with release 1.4's testbench pass on both netlists from
  three random starts and from ones. The netlists keep the term, so no
  gate-level run without it has been made.
- Scan does not need it. In ``shift`` the resets come from their ports
  through the bypass of ``fcm_reset_sync`` and ``scan_en`` opens every
  gate. In capture the term only adds clock edges to registers that their
  reset already holds.

The RTL keeps the term, since release 1.4 changes release 1.3's layout
in metal alone. A later release that is synthesized again can leave it out.

Floorplan
---------

Utilization is the standard-cell area of the scan netlist plus the macro
area, over the core area. Placement padding, fill and taps are not counted.

The macro area is
2 x 784.48 x 191.34 + 784.48 x 64.36 + 2 x 685.49 x 219.77 +
2 x 402.61 x 219.77 = 828,957 um², or 0.829 mm². With the planned 0.46 mm²
of cells, the core at 56% is (0.46 + 0.829) / 0.56 = 2.302 mm². A 3:2
landscape outline of that area is sqrt(2.302 x 1.5) = 1.858 mm wide and
1.239 mm high, and we plan with 1,860 x 1,240 um.

The cell area is the weakest figure here, and we expect it to grow. Depth
alone sets about 4,000 flops (see "Alignment depth and round trip"), and
the FIFO, write queue, loop stack, DOUT flops, fail counters, bitmap
pipeline, record registers and register file add about 2,500 more. At
63.5 um² for a scan flop (``sg13g2_sdfrbpq_1``) the 6,500 flops take
0.41 mm² before any logic. With 0.61 mm² of cells the core would be
(0.61 + 0.829) / 0.56 = 2.57 mm², or 1,963 x 1,309 um. Each 0.1 mm² of
cells adds 0.18 mm² of core. The outline is fixed at RTL freeze from the
area that synthesis measures, and the positions below move with it.

Measured outline. At depth 24 the scan netlist holds 616,871 um² of cells
(the floorplan check on a placement of commit 7266b4f). The core at 56% is
then (616,871 + 828,957) / 0.56 = 2,581,836 um², and a 3:2 outline of that
area is 1,967.9 x 1,311.9 um. Rounded to whole sites (0.48 um) and rows
(3.78 um) it is 4,100 sites by 347 rows, 1,968.00 x 1,311.66 um, which
gives 56.0%. The die adds the margin of the floorplan settings on each
side, 10.08 um (21 sites) east and west and 11.34 um (3 rows) north and
south, for a die of 1,988.16 x 1,334.34 um. The frozen RTL, with its
six-level loop stack, held 633,117 um² of scan-netlist cells, which is
56.6% of this core (floorplan check of run signoff-final). The changes of
the second review (see "Haro-FCM design review") took the watch bits out
of the 16 alignment lines and added the open records, and the RTL now
holds 597,166 um², 55.2% (floorplan check of run place-3). Both lie within
the check's one point, so the outline stands as derived at freeze.

Macros stay in R0 or MX, so that their Metal4 supply pins stay vertical,
and every pin edge faces logic. Any two macros are at least 10 um apart,
because the kit's Metal2 and NWell shapes reach the macro edge and
abutment breaks DRC and shorts the supplies. On the fixed outline, with
the origin at the core's south-west corner:

============== ======= ============= ===================== ==================
instance       orient  pins face     x (um)                y (um)
============== ======= ============= ===================== ==================
``u_lbuf0``    R0      south         0 to 784.48           1,119.30 to 1,310.64
``u_lbuf1``    MX      north         0 to 784.48           727.86 to 919.20
``u_lstate``   MX      north         0 to 784.48           400.26 to 464.62
``u_frbuf0``   R0      south         1,282.08 to 1,967.57  1,090.74 to 1,310.51
``u_frbuf1``   MX      north         1,282.08 to 1,967.57  800.10 to 1,019.87
``u_bmap0``    R0      south         1,152.48 to 1,555.09  569.94 to 789.71
``u_bmap1``    R0      south         1,565.28 to 1,967.89  569.94 to 789.71
============== ======= ============= ===================== ==================

Loop-buffer corner
~~~~~~~~~~~~~~~~~~

The two loop-buffer macros are read in turn, one vector a cycle, and both
take their address from the same fetch select. Each read lands in a DOUT
register, and stage 0 picks one of the two DOUT registers, the write queue
or the stream head. Both pin edges therefore face one channel, and the
read stage sits in it: 2 x 64 DOUT registers, 2 x 64 write-queue
registers, the 64-bit stage 0 and the fetch index with its select. The
stack memory ``u_lstate`` faces the region below ``u_lbuf1``, which holds
the stack side of the sequencer (the six register levels and the stack
pointer), stage 1 and the issue register.

The channel is sized from that content. The read stage holds 2 x 64 DOUT,
2 x 64 write-queue and 64 stage-0 registers, 320 scan flops or 20,300 um²
at 63.5 um² each, and placement puts about 150 more of stage 1 and the
issue register beside them. The fetch and stage-0 selects, the two delay
cells on each of the 2 x 73 data and address inputs for their hold time
(4,800 um², see "SRAM input hold") and the tie cells of the two macros'
unused pins add the rest, so placement measured 56,000 um² in the channel,
and the clock tree and repair bring it to 62,500 um². The 128 read bits and 128 write bits cross the channel to
and from the macro pins, so we keep the cells to about 45% of the room:
62,500 / 0.45 / 784.48 = 177 um of rows, plus a 7.56 um halo at each
macro, gives a channel of 192 um, and we use 200 um (919.20 to 1,119.30).
The region between ``u_lbuf1`` and ``u_lstate`` is then 263 um high
(464.62 to 727.86). Both macros' DOUT pins lie 11.24 um apart, narrower
than a scan flop (16.8 um), so the flow places the DOUT registers at
their pins in two rows along each pin edge.

The first layout had a 70 um channel with ``u_lbuf1`` facing it and the
sequencer, stage 0 included, below ``u_lbuf1``. Every read bit then went
from its DOUT register round the east end of the 784 um strip, and so did
the fetch select to the address pins. Global placement counts wire
straight through a macro, so it also left the stack pointer's logic under
``u_lstate``, on the far side from its address pins. The flow now anchors
stage 0 and the fetch index in the channel and the stack pointer along the
pin edge of ``u_lstate`` while global placement runs, and checks the
finished layout for any loop-buffer or stack connection with ends on both
sides of a macro (see "Haro-FCM design review").

Record buffer, bitmap, gap and band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The east stack has a 70 um channel between ``u_frbuf0`` and ``u_frbuf1``
(1,019.87 to 1,090.74) for the record buffer's write and read registers,
with the ``frec_`` ports on the east edge at that channel. The bitmap pair
sits 10 um under ``u_frbuf1`` with 10 um between the two macros, so the
tier is 2 x 402.61 + 10 = 815.22 um wide. Its pins face the 270 um
between it and the south band, where the bitmap pipeline is placed.

Pins on the east and west edges sit on Metal3, which is horizontal with a
0.42 um pitch, and pins on the north and south edges on Metal2, vertical
with a 0.48 um pitch, each two tracks apart. The east channel is the
tightest edge for pins. Its 66 ``frec_`` pins at 0.84 um each, with a
pitch's room at both ends, take 67 x 0.84 = 56.3 um of the 70.87 um. The
placement halos beside the two macros leave 70.87 - 2 x 7.56 = 55.75 um of
rows, so the outermost pins reach just past the halos along the channel.
The other edges have room to spare. The north gap takes the 90 ``vec_``
pins at 0.96 um in 86.4 um of its 497.6 um, and the west edge the 100
``cfg_``, ``scan_``, clock and reset pins at 0.84 um in 84 um of the
400 um below ``u_lstate``.

The gap between the stacks is 1,282.08 - 784.48 = 497.60 um wide from
y = 800.10 upwards, and between ``u_lbuf1`` and the bitmap tier (y 727.86
to 789.71) it narrows to 1,152.48 - 784.48 = 368.0 um, which is still 766
tracks a vertical layer. It is the vertical route for the whole block,
with the ``vec_`` ports on the north edge and ``fcm_vec_in`` below them.
Below ``u_lbuf1`` only logic lies west of the bitmap tier, because
``u_lstate`` ends at y = 464.62.

The south band is 300 um high and the full width. It holds the 16 pin
slices in pin order from the west, 1,968 / 16 = 123 um each, with
``fcm_match`` and ``fcm_fail_align`` in the middle of its north side and the
registers near the west edge.

A slice holds 85 registers and one clock gate. The alignment line is
3 x 24 = 72 of them (expected low and high bit and a valid bit for each of
the 24 slots), and the write pointer, the three ``pch_`` output registers,
the two capture registers and the three compare registers make up the
rest. Synthesized alone at depth 24 the slice is 361 cells and 7,071 um²
with plain flops, and 8,300 um² once its flops are scan flops (63.5 um²
each). That is 22% of its 123 x 300 = 36,900 um² column. The slice gets the
lower 125 um of its column (15,400 um², 54% with its own cells), and the
band's upper 175 um is left to the fail counters, the alignment and the
match logic.

Port registers and pin slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before global placement the flow puts every register that a port reaches
alone on the free sites nearest that port's pin, in pin order along each
edge, and keeps it there while global placement runs. That covers the
``pch_``, ``vec_`` and ``cfg_`` data ports, ``pch_valid`` and the
``cfg_ack`` and ``cfg_rdata`` outputs. ``vec_valid``, ``cfg_req`` and
``frec_ready`` are enables that reach a whole bus of registers. Where all
of them are placed but one, as for ``vec_valid`` and its valid register,
that one goes to the pin as well. The record stream's data registers are
the DOUT registers of the record buffer, which stay at their SRAM pins
(see "SRAM read path"), so ``frec_data`` is launched along the east
channel.

``fcm_vec_in`` thus holds its 89 input registers about 20 um from the
north edge. Its four-entry queue (352 registers) is left to placement,
which puts it between them and the sequencer, so the unit's registers
average 174 um below the edge in run sign-11. ``frec_ready`` decrements
the record buffer's level counter, which it shares with the writer in the
band, so that input reaches 1.66 mm into the die. Both paths have slack.

Each slice's other 80 registers are then put on a grid in its own column,
six to a row on every other row from the fifth row up, and placement fills
the rows between them with the slice's logic. Each unused record bit
(``frec_data[63:56]``) gets its own tie cell on the free site nearest its
pin, and the tie cell and its net are kept out of repair.

The flow's port placement check (``make port-placement``, also run on the
routed layout by ``make signoff``) measures, for every ``pch_``, ``vec_``,
``frec_`` and ``cfg_`` port, the distance from the port to the nearest
register that the port reaches through logic (scan inputs left out), and
lists the farthest one for the enables. For each slice it measures how far
any of its registers lies outside its column or above the band. The limits
are these.

======================== ========== =====================================================
item                     limit      derivation
======================== ========== =====================================================
``pch_``, ``vec_``       60 um      11.34 um of die margin, up to three rows (11.34 um) and two register widths with padding (2 x 17.76 um) aside, rounded up
``cfg_``                 60 um      10.08 um of margin and three register widths (53.3 um) into the core, rounded up
``frec_``                750 um     the record buffer is 685.5 um long, plus 10.08 um of margin, 35 um of the channel's height and two rows of DOUT registers
constant ports           30 um      10.08 um of margin, the 7.56 um halo and the two DOUT rows along each macro (7.56 um), plus a row, rounded up
slice register           10 um      outside its column's x range or above the band's 300 um
======================== ========== =====================================================

A register far from its port shows up in sign-off timing only when its
path misses, so this check keeps the pins' clock-to-output, setup and hold
alike across the 16 pins even where the paths have slack.

Timing budgets
--------------

SRAM read path
~~~~~~~~~~~~~~

DOUT goes straight into a flop at the macro's pin edge. At the slow corner
the worst macro (2P 512x32) leaves

8.70 - 0.26 - 1.05 x 6.62 - 0.35 = 1.14 ns

for the wire from DOUT to the flop and for clock skew, where 0.26 ns is the
setup uncertainty, 1.05 x 6.62 ns the derated clock to DOUT, and 0.35 ns the
setup of ``sg13g2_sdfrbpq_1`` at small slews. The other macros leave
1.29 ns (1P 512x64), 1.35 ns (2P 512x16) and 2.61 ns (1P 64x64). This is
enough for a short wire and no logic, so no gate is allowed between DOUT
and its flop.

SRAM input hold
~~~~~~~~~~~~~~~

The data and mask pins need 1.05 ns of hold at the slow corner and 0.41 ns
at the fast one. A flop launching into them gives about 0.95 x 0.32 ns at
slow and 0.95 x 0.13 ns at fast, so the path must add about
1.05 + 0.05 - 0.30 = 0.80 ns at slow. One ``sg13g2_dlygate4sd3_1`` gives
0.95 x 0.56 = 0.53 ns there, so every data, mask and address pin will
carry about two delay cells, and the channels keep room for them (about
2 x 16.3 um² a pin).

Match path
~~~~~~~~~~

The decision path starts at the decision registers of the tag line in
``fcm_fail_align``. In the placement of run route-14 they sit around
x 950, y 510 um, above the band and east of ``u_lstate``. The address pins
of the two loop-buffer macros lie 376 to 407 um from the macros' west
edge, on the
two pin edges of the channel (y 919 and 1,119), and the fetch select sits
in the channel between them. The path runs up the gap, into the channel's
east end and along it, about (950 - 400) + (1,119 - 510) = 1,160 um to
the farther macro. The first design started it at the compare register of
pin 15, at the east end of the band, 2.3 mm away.

``sg13g2_buf_4`` at slow has about 0.20 ns of intrinsic delay and drives
about 1.1 kΩ (the slope of its delay table). On Metal4 (0.63 Ω/um,
0.166 fF/um in the platform's RC settings) an 800 um segment carries
0.13 pF, so one stage takes about
0.20 + 1.1 kΩ x 0.14 pF + 0.5 x 0.50 kΩ x 0.13 pF = 0.39 ns, and on the
platform's average signal RC 1,160 um take about 0.9 ns.

The cycle leaves 8.70 - 0.26 - 1.05 x 0.45 = 7.97 ns after the decision
register's clock to output, with the address setup counted as zero. Less
1.05 x 0.9 ns of wire and about 1.2 ns for the two delay cells that each
address pin carries for its hold time (see "SRAM input hold"), about
5.8 ns remain for the merge over 26 entries and both epochs, the epoch
select and the branch select. The placement of
run route-14 gave the path 2.80 ns of slack at slow, where run place-3,
with the fetch select below ``u_lbuf1``, gave 2.41 ns and the first design
1.99 ns.

Ports and clock
~~~~~~~~~~~~~~~

=================== ================= ====================================================
interface           outside budget    inside the block
=================== ================= ====================================================
``pch_``            3.1 ns            captured and launched by flops at the south edge
``vec_``            3.9 ns            registered at the north edge by ``fcm_vec_in``
``frec_``           4.3 ns            launched by flops at the east channel
``cfg_``            10 ns             registered in the agent, synchronized inside
=================== ================= ====================================================

Port budgets count from the mean arrival of ``clk_vec`` at the block's
registers, so the insertion delay does not come out of them. The chip
balances its clock to that arrival (see "Haro-FCM integration notes"). The
inside share is 8.70 - 0.26 - budget, which is 5.34 ns for ``pch_``,
4.54 ns for ``vec_`` and 4.14 ns for ``frec_``, and 20 - 0.26 - 10 =
9.74 ns for ``cfg_``. The registers on port paths must also lie close to
the mean clock arrival, so they are placed at their ports and not spread
along the tree (see "Port registers and pin slices").

Power grid and manufacturability rules
--------------------------------------

Signals use Metal1 to Metal5. The grid uses Metal1 followpins, Metal5
straps and TopMetal1 stripes, and the TopMetal1 stripes are also the
block's supply pins (VDD, VSS). TopMetal2 stays empty for the chip.

One Metal5 track in four, across the whole block, is reserved for the
chip's vector bus. Metal5 is horizontal with a 0.42 um pitch in the
technology LEF, so the reserved tracks repeat every 4 x 0.42 = 1.68 um,
and we put them at y = 1.68 k um from the block's origin. The window
between two reserved tracks holds three tracks, and its middle track lies
0.84 um from each reserved one.

The router's Metal5 tracks should use the same 0.42 um pitch. A 0.20 um
block wire needs its centre 0.41 um from a reserved track's centre
(0.10 + 0.21 + 0.10), so at 0.42 um three tracks in every 1.68 um stay
usable, 1.79 a micron. At the 0.48 um pitch of the platform's track script
only four of every seven tracks clear the reserved ones, 1.19 a micron,
which costs a third of the Metal5 that routes over the SRAMs.

The technology LEF asks 0.24 um between a wire of 0.39 um or wider and
its neighbour over a parallel run of 1 um or more. A strap on the middle
track next to a 0.20 um wire on each reserved track may therefore be at
most 1.68 - 0.20 - 2 x 0.24 = 1.00 um wide. We draw straps and via pads
at most 0.96 um, which keeps 0.02 um on each side for rounding.

The rows are 3.78 um high. We put the core's origin on a reserved track,
so the Metal1 rails lie at y = 3.78 j from it. Because
3.78 mod 1.68 = 0.42, successive rails fall on the reserved track, on the
track above it, on the middle track and on the track below it, in turn.
A straight via stack from a rail to TopMetal1 would land its Metal5 pad on
the rail, which only one rail in four may do. Every other rail's stack
steps along Metal4 to the nearest middle track (0.42 um for two rails in
four, 0.84 um for the rail on the reserved track) before it rises. The
pattern repeats every 15.12 um, four rows or nine windows. The SRAMs'
Metal4 supply pins (VDD!, VDDARRAY!, VSS!) join the Metal5 straps that
cross them.

One script applies the three rules at build time from the installed kit's
own files. It only tightens the kit, so the kit's decks still apply.

- Clock trunks. Clock nets above the last buffer level route on Metal4 and
  Metal5 only, apart from pin access.
- Padding. Every cell with five or more signal pins carries one site
  (0.48 um) of padding on each side. The cells are found by query, and the
  padding is not counted in utilization.
- Reserved tracks. Metal5 blockages cover the reserved tracks.

Decoupling capacitance goes into the free rows after global routing and
before the detailed route, placed by the IR drop map so that the first
cells land beside the hungriest logic. The workload's 41.0 mW at 1.2 V and
115 MHz switches about 248 pF a cycle, and about nine times that, 2,200 pF,
holds the rail within 10% while one cycle's charge comes from the decap
alone. That takes about 68,000 ``sg13g2_decap_8`` and ``sg13g2_decap_4``
cells (33.8 and 17.1 fF at the slow corner, measured from the kit's cell
netlists by ``scripts/decap_capacitance``). The router then draws its via
pads with the decap's Metal1 in view. Decap placed as fill after routing
could meet a via pad that reaches over a free site, which is how the kit's
decap cells can break M1.b, although a trial on run base-1's layout gave
no such marker (``runs/decap.rst``). The rest of the rows get plain fill.

The same script counts each rule's violations on every routed run. The
reserved-track count is made on a copy of the routed layout with a 0.20 um
Metal5 wire drawn on every reserved track, so that a spacing fault to the
chip's bus shows as a count. Every count must be zero.

Budgets
-------

============================== ==============================================================
item                           figure
============================== ==============================================================
``clk_vec`` period             8.70 ns at slow, 1.08 V, 125 C
``clk_cfg`` period             20 ns, asynchronous
``shift`` period               40 ns on both clocks
uncertainty                    0.26 ns setup, 0.05 ns hold, every mode
derate                         5% early and late on cells and nets
``clk_vec`` insertion, skew    at most 2.7 ns and 0.6 ns
static IR drop                 3% of the supply on each rail
utilization                    56% at the start, outline about 3:2, fixed at RTL freeze
cells                          planned 30,000, size check at 1.5 x 60,000 = 90,000
match latency                  at most 7 cycles from a sampled pin state to ``pch_`` (6 built)
throughput                     1 vector, 1 compare, 1 record and 1 bitmap update a cycle
manufacturability rules        zero violations of each on the routed database
============================== ==============================================================

The testbench's workload run includes repeats and loops entered from the
stream, and prints ``FIGURE vectors_per_cycle`` (vectors issued at
``pch_``), ``FIGURE compares_per_cycle``, ``FIGURE records_per_cycle`` and
``FIGURE bitmap_updates_per_cycle``. Each is its count divided by the
cycles from the first event to the last, and each must be 1.

133 MHz grade
-------------

Release 1.5 is a speed grade of release 1.4: the same RTL, testbench,
outline, pins, pin order, macro places and floorplan, with ``clk_vec`` at
7.50 ns in place of 8.70 ns. Every other target stays as it is. Synthesis
and every layout stage read ``constraints/haro_fcm_133_func.sdc``, which
differs from the functional constraints only in the ``clk_vec`` period and
the two crossing bounds that equal it. The port budgets stay in
nanoseconds, because the formatters' and the stream partners' delays do
not scale with our clock, so each inside share of "Ports and clock" loses
1.20 ns: 4.14 ns for ``pch_``, 3.34 ns for ``vec_`` and 2.94 ns for
``frec_``. The alignment line absorbs a pin round trip of
24 x 7.50 = 180 ns, against 208.8 ns at 115 MHz, because ``ALIGN_DEPTH``
stays 24 so that the function is release 1.4's cycle for cycle. A pin
whose round trip lies between 180 and 208.8 ns therefore needs release
1.4. At release 1.4's energy per cycle the workload would take
27.8 x 8.70 / 7.50 = 32.2 mW, an estimate that leaves out the new
synthesis and repair and scales leakage too. The grade's own power goal
is 33.0 mW. Run grade-1 measured 30.9 mW in sign-off.

Paths at 7.50 ns
~~~~~~~~~~~~~~~~

The plan comes from the worst setup paths at the slow corner of four
layouts, read from the routed database's extraction at the ECO stage
(``scripts/path_groups.tcl``): release 1.4's layout under the new period,
release 1.4's synthesized netlist placed and routed again at 7.50 ns (run
grade-0), release 1.4's RTL synthesized at 7.50 ns and laid out with the
flow unchanged (run grade-1), and the grade's flow (run grade-2). The
table gives the worst slack of each group in ns.

============================== ========= ========= ========= ========= =========
group                          1.4 at    1.4 at    grade-0   grade-1   grade-2
                               8.70 ns   7.50 ns
============================== ========= ========= ========= ========= =========
stack levels                   1.009     -0.191    0.221     0.340     0.179
loop-buffer address            1.622     0.422     0.116     0.290     0.399
match decision                 1.938     0.738     0.383     0.527     0.436
SRAM reads                     1.336     0.136     0.116     0.110     0.189
clock-gate enables             1.037     -0.163    0.079     0.770     0.373
``vec_`` inputs                1.704     0.504     0.496     0.745     0.738
``frec_`` inputs               1.303     0.103     0.082     0.685     0.674
``pch_`` outputs               3.886     2.686     2.657     2.752     2.846
worst of all                   1.009     -0.191    0.079     0.110     0.179
worst of all, sign-off         1.134     \-        0.157     0.099     0.172
mean slow clock arrival        1.668     1.668     1.750     1.597     1.592
============================== ========= ========= ========= ========= =========

The last two rows come from sign-off and from the routed netlist's port
timing (runs sign-24, grade-0, grade-1 and grade-3, whose layout is run
grade-2's). Sign-off's own extraction reads grade-0's clock-gate enable
path at least 0.08 ns better than the ECO stage does, so its worst paths
there are the SRAM reads too. Release 1.4's netlist placed again is also later in
its mean clock arrival than release 1.4 itself, which the grade may not
be, and the new synthesis is 0.16 ns earlier.

Stack levels and loop-buffer address. Release 1.4's worst path runs from
``u_seq.s1_source`` through the fetch select to ``u_seq.level[0][39]``. On
that layout it misses 7.50 ns by 0.19 ns, and by about 0.07 ns in
sign-off's extraction. Placement and repair at the new period close it
with the same anchors in the loop-buffer channel and the same macro
places: 0.22 ns from release 1.4's netlist and 0.18 to 0.34 ns from the
new synthesis, whose spread between runs comes from repair, not from the
floorplan. So no macro moves and the sequencer's anchors stay.

Match decision. The decision registers reach the loop-buffer address and
the stack levels with 0.38 ns or more in every run, so the cross-die path
of "Match path" needs no change either.

Clock-gate enables. ``u_regs.pin_delay`` reaches the enable of the
alignment line's gate (``u_fail_align.u_delay_gate``) through the compare
of every pin's delay. On release 1.4's layout it misses 7.50 ns by
0.16 ns, and placement at the new period gives it 0.08 ns from release
1.4's netlist and 0.37 to 0.77 ns from the new synthesis.

SRAM reads. The 2P 512x32 macro's clock to ``B_DOUT`` is 6.93 ns at the
slow corner with the late derate, and its read register needs 0.32 ns of
setup, so with the macro and the register clocked together the read
leaves 7.50 - 0.26 - 6.93 - 0.32 = -0.01 ns. In run grade-1 it passed by
0.11 ns only because the tree happened to clock the read register 0.06 ns
after the macro, with 0.05 ns of common-path pessimism removed, and
sign-off read 0.099 ns. The reads were the worst group there, and no
placement or sizing can change them, since the register already sits at
the pin with no cell between. The grade therefore clocks the read
registers of the record buffer (``u_frbuf0``, ``u_frbuf1``) and of the
bitmap (``u_bmap0``, ``u_bmap1``) through one more buffer (see "Read
registers clocked late"). The loop-buffer and stack macros keep their
read registers on the tree as before: the loop buffer's reads leave
0.27 ns, but its address, which the match path drives, leaves no more,
and its read registers start the sequencer's near-critical stage 0; the
stack memory's reads leave 1.6 ns into their read register. In release 1.6
they also feed the ``ISSUE_GAP`` pulse term, whose path into
``issue_gap_set`` leaves 0.55 ns in OpenSTA on the hand-off netlist and
slow SPEF, without derate (0.23 ns in synthesis's estimate).

Ports. ``vec_valid`` to the input entries and ``frec_ready`` to the record
buffer's read enable keep 0.67 ns or more in the new synthesis. Release
1.4's netlist left ``frec_ready`` to ``u_frec_out.unread`` only 0.08 ns,
which resynthesis at the new period removes. The ``pch_`` paths keep
2.6 ns or more.

Repair left undone. In run grade-2 the sequencer lost 0.08 ns between
global and detailed routing: setup repair had put an ``sg13g2_buf_1`` on
the input of ``u_seq.fetch_index[3]``, and after detailed routing it drove
0.196 pF with a 1.24 ns edge. The ECO stage on the routed database
therefore counts, for the grade, any setup slack under 0.15 ns as open and
repairs up to that margin with the extracted parasitics. That took the
path from 0.111 to 0.179 ns. The SRAM reads sit above the margin, so the
round works on logic paths. It may size cells and add buffers as any
repair does, on the same rows, padding rules and routing layers, and
sign-off and the own checks (equivalence, rule counts, frozen items) run
on its result as on any layout.

The RTL is not changed. The worst remaining groups, the stack levels and
the SRAM reads, both leave about 0.18 ns.

Read registers clocked late
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the tree is built, each leaf net that clocks a register whose D is
driven by a ``DOUT`` pin of ``u_frbuf0``, ``u_frbuf1``, ``u_bmap0`` or
``u_bmap1`` gets one ``sg13g2_buf_2`` between the leaf and those registers
(``flow/cts.tcl``, listed by ``LATE_READ_MACROS`` in
``flow/settings.tcl``). Other loads of the leaf stay on it. Run grade-2
placed 27 such buffers for 88 registers: the 56 bits of
``u_frec_out.record`` and the 32 of ``u_bitmap.dout``. Each buffer adds
0.09 to 0.13 ns at the slow corner, which the read paths gain and the
paths out of the registers lose:

- ``u_frec_out.record`` drives ``frec_data`` directly, whose 2.94 ns
  inside share left 1.44 ns in run grade-1 and 1.26 ns in run grade-2.
- ``u_bitmap.dout`` feeds the read-modify-write merge and the register
  port's read data, whose worst path left 2.54 ns in run grade-1 and
  2.23 ns in run grade-2.
- Both losses are larger than the buffer's delay, because the two runs'
  repair also differs. They leave more than a nanosecond in either run.
- The macros keep their clocks, so their write side, and ``frec_ready``'s
  path to the read enable, are unchanged. Hold into the macros is
  unchanged too, and the read registers' own hold, behind a clock to
  ``DOUT`` of 2.2 ns at the fast corner, is far from binding.

``u_frec_out.record`` are port registers, which sign-off's clock check
holds near the mean register arrival. Taken midway between the early and
the late arrival, their clock arrives 1.54 to 1.56 ns
after ``clk_vec`` at slow in run grade-1, against a mean of 1.544 ns over
every clock pin, and 1.56 to 1.67 ns in run grade-2, against 1.538 ns.
That is 0.13 ns at most, inside 2% of the period (0.15 ns). The
buffers move the mean arrival by less than 0.01 ns, since they clock 88
of 6,154 registers. Only 56 of the record buffer's 64 ``DOUT`` bits are
read, because a record is 56 bits wide.

The buffers go in before the tree step's timing repair, so hold repair
sees them, scan paths into the late registers included. A leaf whose
loads have all moved onto its buffer drives only that buffer, which makes
it a clock trunk under "Manufacturability rules", and the routing stage
takes every trunk to Metal4 and Metal5 as before.

Release 1.6 is laid out by the same flow on its own netlist, with 32 late
read clock buffers. After the tree step's repair, the gates that repair
makes after a loop-buffer read register go back to the register's side of
the strip, as placement already does for the loads that global placement
puts beyond it (``flow/read_loads.tcl``), since the strip check found six
under ``u_lbuf1`` in the first layout. In release 1.5's layout the step
moves nothing.

Verification
------------

The self-checking testbench drives the ports from a pattern plan and
compares every output with the reference model, which is written from
"Haro-FCM interface". Each test below is selected by its name in the
``+test=`` argument. The sign-off bench takes at most 12 runs, so some
runs take a comma-separated list of tests, each started from a fresh
reset, and every test can also run alone. The sign-off bench runs all 12
on the RTL and on both netlists.

======================== ==========================================================
test                     what it shows
======================== ==========================================================
``workload``             sustained full-rate pattern with repeats and loops, every
                         vector failing, and the four throughput figures
``vec_reset``            ``rst_vec_n`` alone in mid-traffic, then a transfer in the
                         first cycle after release
``cfg_reset``            ``rst_cfg_n`` alone around reads and writes
``registers``            every register, sticky bits, ``CLEAR``
``match_latency``        cycles from the sampling edge to the exit vector at ``pch_``
``loop_entry``           loops and repeats entered straight from the stream
``nested``               loop ends on consecutive vectors, up to the stack memory
``bitmap``               hits on one bucket at distances 1 to 4, unload
``pin_delay``            ``PIN_DELAY`` writes during a pattern, depth 24 on one pin
``records``              folding, drain order, back-pressure on ``frec_``, fail
                         counters past 262,144
``random``               random patterns and register traffic (seeds 1 and 2)
``match_vector``         the decision per vector with unequal pin delays, masked
                         and drive-only vectors, two decisions in one cycle
``record_full``          a record buffer held full while fails go on
``bitmap_busy``          ``BITMAP`` reads and ``CLEAR`` during full-rate fails
``fold``                 loops with several failing vectors in the open records
``replay_addr``          DUT addresses of replayed vectors in branch and nested
                         loops, and ``ADDR_STEP``
``replay_ends``          nested loop ends replayed from the loop buffer
``issue_gap``            runs of double loop ends with loops in the stack memory,
                         the cycles without a vector at ``pch_`` and
                         ``STATUS.ISSUE_GAP``, with and without stream pauses
``pattern_end``          release 1.2: patterns that end on each kind of loop end
                         (a ``REPEAT``, a one-vector loop, ``MATCH`` loops that
                         match or time out, a ``BRANCH`` loop, two to twelve
                         loops ending together, loops in the stack memory), each
                         with ``IDLE`` in its exact cycle, a waiting ``CLEAR`` and
                         the next pattern; vectors around the close
``pattern_end_reset``    release 1.2: each reset alone during the last pass,
                         with an access in the first cycle after it
``pattern_end_limits``   release 1.2: 30 loops ending on the last vector, a
                         failing last vector at ``PIN_DELAY`` 20 and 24, vectors
                         behind a repeated last vector
``clear_at_idle``        release 1.4: a ``CLEAR`` waiting and a vector transferred
                         at edge n + 27 and at n + 28, with I = n + 28 (finding E8)
``delays_at_idle``       release 1.4: new ``PIN_DELAY`` values in the shadow and a
                         vector at edge n + 27 and at n + 28, with fails that
                         only one set of delays produces (E11)
``match_at_pass_end``    release 1.4: a ``MATCH`` loop whose match is decided in
                         the cycle of the end-of-pass decision, and one cycle
                         later (E13)
``record_drops``         release 1.4: ``RECORD_DROPS`` at 65,535 and across the
                         carry into its upper half
``stack_spill``          release 1.4: a two-vector loop that closes without a
                         fetch beside ten open loops, then three and four
                         double loop ends at full rate, each vector in its
                         exact cycle and ``ISSUE_GAP`` as the count gives it
``pattern_end_gaps``     release 1.4: 3 to 30 loops ending on the last vector,
                         with and without a repeat, each further pass of the
                         outer loop in its exact cycle; the stack memory wait
                         with a read on its way
``pattern_end_late``     release 1.4: a vector behind a repeated last vector,
                         transferred at each edge from f - 4 to n - 1
``issue_gap_empty``      release 1.6: a wait for the stack memory after an X
                         vector with the stream empty, ``STATUS`` 0x41 and the
                         bit read from the second cycle after the wait
``issue_gap_overflow``   release 1.6: the same after ``STACK_OVERFLOW``, where
                         the wait lasts two cycles
``end_gap_clear``        release 1.6: more than two loops ending on the last
                         vector with the stream empty, ``ISSUE_GAP`` clear
``vec_reset_phases``     release 1.6: a read and a write with ``rst_vec_n``
                         falling at every edge ordering of the two clocks,
                         long and short pulses
``counter_top``          every fail counter taken by real fails across the carry
                         into its upper half to 16,777,215, where it holds (run
                         alone, outside the sign-off bench)
======================== ==========================================================

The runs are ``workload``; ``vec_reset,cfg_reset,registers``;
``match_latency,loop_entry,nested``; ``bitmap,pin_delay,records``; the
two random seeds; one run for each of ``match_vector``, ``record_full``,
``bitmap_busy``, ``fold`` and ``replay_addr``; and
``replay_ends,issue_gap``, which release 1.2 extends to
``replay_ends,issue_gap,pattern_end,pattern_end_reset,pattern_end_limits``.
Every test reads ``STATUS`` at the end of each pattern and compares ``ISSUE_GAP`` with the gaps that the bench saw at
``pch_`` while it kept the stream full. In one pattern of ``nested`` the
stream pauses next to more than six open loops, where the bench can't tell
a wait from a late stream vector, so in release 1.1's bench four ``STATUS``
reads there leave bit 6 unchecked and say so. Release 1.2's bench takes the
edge of every transfer from the ports and checks them too.

``counter_top`` is not one of the 12 runs. The counters need 16.8 million
``clk_vec`` cycles (146 ms) to reach the top, which takes about three
minutes in the sign-off bench's build, while sign-off allows 40 s for all
runs together and repeats them for every mutant and on both netlists. The
test runs alone on the RTL instead, in four-state simulation, as the
``counter-top`` step of ``make signoff``. No shorter test reaches the last
carry, so this is the test that catches a counter that stops at 0xFFF000.

Release 1.3 runs release 1.2's testbench unchanged, with the same 12 runs,
since its function is release 1.2's. No test was added for the gates.
What shows that a gate never drops a clock edge that its registers need is
the proof of ``make pwr-eq12`` (see "Clock gating of release 1.3"). A gate
that stays open too often changes only power, which no test at the ports
can see, so mutants in an enable's terms that only widen it survive in
sign-off's count. Such a survivor in release 1.3's sign-off runs is listed
in "Haro-FCM design review, Review of the clock-gating plan".

Release 1.4 opens the testbench again and adds the seven tests marked
above, each to an existing run, so the runs stay 12 and the workload
stays first with its traffic: ``clear_at_idle``, ``delays_at_idle`` and
``match_at_pass_end`` join ``match_latency,loop_entry,nested``,
``record_drops`` joins ``fold``, ``stack_spill`` joins ``replay_addr``, and
``pattern_end_gaps`` and ``pattern_end_late`` join the last run. Every
test prints the cycle or edge that it aimed at and checks that it hit it.
Each new check was first seen to fail on a copy of the RTL or model that
is wrong in the way it looks for. Those copies are the patches in
``tests/faults/``, which ``make bench-faults`` applies and runs, and which
CI runs too. The power-on reset now falls after six ``clk_vec`` cycles of
running clocks, as at power-up, rather than at time zero (see "Reset term"
under "Clock gating of release 1.3"), and the design's assertions wait for
that first reset, since the state before it is random.

Release 1.6 adds the four tests marked above, again to existing runs:
``vec_reset_phases`` joins ``match_vector``, and ``issue_gap_empty``,
``end_gap_clear`` and ``issue_gap_overflow`` join ``replay_addr``. The
``vec_reset`` test accepts an acknowledge up to the third ``clk_cfg`` edge
after ``rst_vec_n`` falls, with the data from before the reset, and
``vec_reset`` and ``cfg_reset`` check the edge at which ``vec_ready`` and
the agent come back after each release. ``make fix-tests-before`` runs the
new tests on release 1.5's RTL, where the two ``ISSUE_GAP`` tests must
fail.

Jumps and calls to another loop-buffer index are not built. A vector
reached that way would have no open loop to take its DUT address from.
If they are added, the sequencer must keep a table of loop-buffer index
and DUT address, with an entry at each break in the streamed address
step, look each target up there, and set a sticky status bit when a
target lies outside the table. The test for them streams vectors 10 to 13
at addresses 0x1000 to 0x1003, jumps to vector 10 from vector 200 at
0x8000, and expects the fail of vector 10 in the record and bucket of
0x1000.

RTL freeze
----------

The RTL was frozen at commit 94f257a, and the outline with it. From there
on an RTL change needs a reason from a report, a review or a failing test,
named in its commit. At freeze every testbench run passed on the RTL and
on both netlists, the runs covered 99.3% of the RTL's lines and branches,
and they caught 30 of 30 mutants over all modules and 17 of 20 in control
logic (run signoff-final at commit 0032220, which gave SIGNOFF PASS).

The second review changed the RTL for its cases S1, S3 and S4 (commits
c4326ed, ef04fa5, 9a6c7d3 and 0749702, merged at 4e32d2b). The outline
fixed at freeze was kept. Commit 28610c5 changed only a comment, and
synthesis gives the same netlist byte for byte.

After run sign-6 the RTL changed once more, for a design review finding
that a wait for the loop stack memory left a cycle without a vector at
``pch_``, which moves the DUT's timing, and that the host could not see it.
Commit a525ffd adds ``STATUS.ISSUE_GAP``. The sequencer registers a pulse
from its existing wait, advance and stream terms, and the register file
keeps it as a fifth sticky bit. The change adds two flops and a few gates
and leaves the vectors, the wait and the fetch and match logic as they
were. Synthesis of commit a525ffd gave 28,887 cells, 6,153 of them
registers, against 29,247 and 6,151 for commit 6422210 before it, and its
estimate of the layout meets the clock by 0.10 ns (0.04 ns before). The
360 fewer cells come from a different mapping and sizing across the whole
netlist, not from the change. The equivalence check of that netlist
against the RTL passes. The sign-off bench, coverage and mutant checks on
this RTL pass with 99.4% of lines and 99.1% of branches covered and 30 of
30 mutants caught (19 of 20 in control logic). The test ``issue_gap``
fails on the RTL before commit a525ffd (STATUS reads 0x01 where 0x41 is
expected) and passes on it. The outline is unchanged, and run sign-9
signed this RTL off on the layout of commit 7414368, as did release 1.0
(commit 8a4966c).

Release 1.2 changes the RTL by a patch, ``eco/fcm_seq.patch``, rather than
in ``rtl/``, so that release 1.1 still builds, and its layout by a
functional ECO on release 1.1's routed database. The reason is the open
item of releases 1.0 and 1.1 that a pattern ending on a loop end kept
``IDLE`` at 0 until one more vector came. The patch adds one register
(``closed``) and the close without a fetch in ``fcm_seq``. Synthesis of the
patched RTL gives 29,091 cells, 6,154 of them registers, against 28,887 and
6,153 for release 1.1's RTL, and its estimate before any repair misses the
clock by 0.380 ns (0.003 ns for release 1.1's), on the fetch decision that
the close joins. The routed ECO meets it by 0.521 ns. The tests ``pattern_end``, ``pattern_end_reset``
and ``pattern_end_limits`` fail on release 1.1's RTL (``IDLE`` never rises)
and pass on the patched RTL, and the ECO's netlist is proved equal to the
patched RTL.

Release 1.3 changes the RTL by the patches in ``pwr/``, on top of release
1.2's, and its reason is a report: release 1.2's sign-off power report,
which puts 23.3 of 41.5 mW in registers that mostly hold their value (see
"Clock gating of release 1.3"). The patches add 76 clock gates, a
``test_enable`` input on five units and the gates' enable logic, and leave
every register and its next-state logic as they were. Synthesis of the
gated RTL gives 30,967 cells, 6,154 of them registers, and ``make
pwr-eq12`` proves the netlist equal to release 1.2's patched RTL with the
new gates read as enables. The locked testbench passes on the gated RTL;
it covers 99.1% of its lines and 94.4% of its branches, against 99.4% and
99.1% for release 1.2, because the ``if`` that each gated register keeps
in its body has an ``else`` arm that a gated clock no longer reaches.

Release 1.4 changes the RTL by one patch, ``ver/fcm_seq.patch``, on top
of release 1.3's, and its reason is a failing test. ``stack_spill`` fails
on release 1.3: with six loops in the register levels and more in the
stack memory, a loop that ends at once is pushed while the stream is
empty, and its push moves the outermost level to the memory. Release 1.2's
close without a fetch takes the ending loops in that same cycle, so the
level was spilled for nothing and has to be read back. The double loop
ends that follow then wait a cycle where the count of "Haro-FCM
interface, Sequencing field" gives none, and ``ISSUE_GAP`` is set. The
term of ``push_leaves`` that held the spill back only when the next
vector was already in the FIFO dated from release 1.1, where a loop ended
only with the fetch after it. The patch drops that term, so the push of a
loop that ends at once no longer spills when the stream is empty. It
still spills while a ``REPEAT`` or a one-vector loop holds the issue
register, which "Sequencing field" counts as one of its three exceptions. Synthesis of the patched RTL gives 30,939 cells, 6,154 of
them registers, and serves only as the reference of the equivalence
checks. The layout change is a metal-only ECO on release 1.3's routed
database: two load pins move from the net that carried the old
``push_leaves`` to one that already carries the new function, so no spare
cell is needed (see "Haro-FCM design review, Review of release 1.4's
sequencer fix" and the record of the verification closure).

Release 1.5 changes no RTL. Release 1.6 changes the RTL by the patches in
``fix/``, on top of release 1.4's, and its reasons are two faults found in
the RTL that releases 1.4 and 1.5 share. The first, in ``fcm_seq``, left
``ISSUE_GAP`` clear for a wait for the loop stack memory after a vector
where two loops end, the inner one closes and the outer one runs again,
when the input FIFO was empty. While the outer loop still waits in the
memory, the candidate chosen without it is the next streamed vector, so
the pulse took the empty stream for the cause of the gap, although the
fetch after the wait takes the outer loop's first vector from the loop
buffer. The pulse gains a term that looks at the loop due to land: from
the stack memory's read register in the cycle before it lands, and from the
memory's read data when the read started only a cycle earlier, as in the
two-cycle waits after ``STACK_OVERFLOW``. One new register marks loops
closed without a fetch, so the cycles before an outer loop runs again at a
pattern's end, where more than two loops end, still set no gap. The term
feeds only the register of ``issue_gap_set``, so the vectors, the waits and
the fetch and match logic are unchanged. The second fault, in
``fcm_cfg_port``, was the agent's copy of the vector reset, whose
asynchronous clear of the acknowledge synchronizer raced the agent's own
registers near a ``clk_cfg`` edge ("Resets" above gives the new crossing).
Synthesis of the patched RTL gives 31,165 cells, 6,159 of them registers,
against 30,997 and 6,154 for release 1.5, and its estimate of the layout
meets 7.50 ns by 0.12 ns. The tests ``issue_gap_empty`` and
``issue_gap_overflow`` fail on release 1.5's RTL and pass on release 1.6's,
and ``make reset-crossings`` fails on release 1.5's netlists and passes on
release 1.6's (run record "Release 1.6").
