Haro-FCM interface
==================

Haro-FCM takes test vectors from the pattern fetch unit, issues one vector a
cycle to the 16 pin formatters, compares what their comparators return, and
logs the fails as compacted records and as a bitmap. This document gives
everything that is seen at the ports and registers, with the cycle timing
that a testbench needs to predict every output.

Cycles are counted on rising edges of ``clk_vec``. "Edge n" is the n-th
rising edge, and "cycle n" is the period that follows it. A registered
output that changes at edge n is seen in cycle n.

Ports
-----

Every input is sampled on the rising edge of its clock and every output
comes from a flip-flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_vec``
     - in
     - 1
     - 
     - vector clock, 115 MHz
   * - ``rst_vec_n``
     - in
     - 1
     - async
     - reset of the vector domain, active low
   * - ``clk_cfg``
     - in
     - 1
     - 
     - register-port clock, 50 MHz, asynchronous to ``clk_vec``
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - reset of the register-port agent, active low
   * - ``vec_valid``, ``vec_ready``
     - in, out
     - 1
     - ``clk_vec``
     - vector stream handshake
   * - ``vec_data``
     - in
     - 64
     - ``clk_vec``
     - vector (format below)
   * - ``vec_addr``
     - in
     - 24
     - ``clk_vec``
     - DUT address of the vector
   * - ``pch_valid``
     - out
     - 1
     - ``clk_vec``
     - a vector is issued in this cycle
   * - ``pch_exp_lo``, ``pch_exp_hi``, ``pch_mask``
     - out
     - 16
     - ``clk_vec``
     - expected data and mask of the issued vector, bit p for pin p
   * - ``pch_cmp_lo``, ``pch_cmp_hi``
     - in
     - 16
     - ``clk_vec``
     - comparator bits returned by the formatters, bit p for pin p
   * - ``frec_valid``, ``frec_ready``
     - out, in
     - 1
     - ``clk_vec``
     - fail-record stream handshake
   * - ``frec_data``
     - out
     - 64
     - ``clk_vec``
     - fail record (format below)
   * - ``cfg_req``, ``cfg_ack``
     - in, out
     - 1
     - ``clk_cfg``
     - four-phase register handshake
   * - ``cfg_we``
     - in
     - 1
     - ``clk_cfg``
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 12
     - ``clk_cfg``
     - register word address
   * - ``cfg_wdata``, ``cfg_rdata``
     - in, out
     - 32
     - ``clk_cfg``
     - write and read data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - 
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - 
     - scan chains, seven on ``clk_vec`` and chain 7 on ``clk_cfg``

Both streams follow the usual valid/ready rule. A transfer happens at an
edge where valid and ready are both 1. Once valid is 1 the sender holds it
and the data until the transfer. ``vec_ready`` and ``frec_valid`` come
straight from flip-flops.

Vector format
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - expect-low, bit p for pin p
   * - 31:16
     - expect-high
   * - 47:32
     - mask (1 means pin p is not compared)
   * - 63:48
     - sequencing field ``seq``

Pin p fails a vector when it is not masked and either expected level is
missing::

    fail[p] = !mask[p] & ((exp_lo[p] & !cmp_lo[p]) | (exp_hi[p] & !cmp_hi[p]))

A vector with ``exp_lo`` and ``exp_hi`` both 0 on a pin only drives that
pin and cannot fail on it.

Sequencing field
----------------

.. list-table::
   :header-rows: 1

   * - ``seq[15:13]``
     - name
     - operands
     - action
   * - 0
     - ``NEXT``
     - none
     - plain vector
   * - 1
     - ``REPEAT``
     - ``seq[12:0]`` = n
     - the vector is issued n + 1 times in a row
   * - 2
     - ``LOOP``
     - ``seq[12:10]`` = k, ``seq[9:0]`` = L - 1
     - counted loop: this vector starts a body of L vectors, run
       ``LOOP_COUNT[k]`` + 1 times
   * - 3
     - ``MATCH``
     - k, L - 1
     - match loop: the body of L vectors runs until the pins match, at most
       ``LOOP_COUNT[k]`` + 1 times
   * - 4
     - ``BRANCH``
     - k, L - 1
     - branch loop: at the end of each pass the body runs again while the
       fail flag is set, at most ``LOOP_COUNT[k]`` + 1 times
   * - 5 to 7
     - 
     - 
     - taken as ``NEXT``

Each vector takes its index in the loop buffer from its position in the
stream: the i-th vector accepted after reset has index i mod 1,024. A loop
body is the L vectors that follow one another in the stream from the
vector that starts it, so it ends at index (s + L - 1) mod 1,024 for a
start index s. L is at most 1,024.

Pattern rules. Loops nest. A ``MATCH`` or ``BRANCH`` body holds only
``NEXT`` vectors, so these loops are always innermost. At most two loops end
on one vector, except on the last vector of a pattern as given under "End
of a pattern". One-vector loops do not count here. A ``BRANCH`` body has at least two vectors, and a one-vector
``BRANCH`` runs as ``NEXT``. Up to 66 loops of two or more vectors can be
open at once; the 67th sets ``STACK_OVERFLOW`` and is run as ``NEXT``.
Its first vector still moves the outermost register level to the memory
when six are taken, although nothing is pushed. Double loop ends after it
can then wait where the count below gives no wait, and such a wait can
last two cycles, each of which sets ``ISSUE_GAP``.
One-vector ``LOOP`` and ``MATCH`` loops are held in the issue register and
do not count towards that limit.

Loop ends run at one vector a cycle with one exception, which
``STATUS.ISSUE_GAP`` records. The innermost six open loops are held in
registers and the rest wait in the loop stack memory. A loop that closes
frees its register level. While loops wait in the memory and a level is
free, the sequencer reads one of them back in every cycle, starting in the
cycle that decides the closing, and each read fills a level three cycles
after it starts (a read started in cycle c fills its level at edge c + 3).
A loop that opens while all six levels are taken moves the outermost of
them to the memory, unless it closes in that same cycle, with the fetch or,
when the stream has no vector ready, without one. No read starts in a
cycle that moves a loop to the memory. Release 1.3 moved a level to the
memory when such a loop closed without a fetch, so its reads started one
cycle later and a fetch behind them could wait one cycle more. A loop
waits in the memory until its read has filled a level, so a loop whose
read is already on its way still waits. The fetch after a vector at which
two loops end and the inner one closes needs both loops in registers,
whether the outer one then closes as well or runs again. When the outer one still waits in the
memory, the fetch waits one cycle, so a cycle without a vector follows
that vector at ``pch_``, and ``ISSUE_GAP`` is set. The vectors and their
order are unchanged.

Whether a fetch waits follows from a count kept over the cycles of the
fetch, which runs three cycles ahead of ``pch_``. The count starts at 0.
In each cycle it goes up by the number of loops of two or more vectors
that close at the vector fetched in the cycle before, and down by one for a loop of two or more
vectors whose first vector was fetched two cycles before. It then goes
down by one for the read, but never below 0. The fetch after a vector V at
which two loops end and the inner one closes waits if the count is 3 or
more in the cycle that fetches V and, in the cycle after it, loops still
wait in the memory. A loop whose read is on its way counts here. For
example, with eight loops open, the fourth of four such vectors in a row
waits, because the read of the outermost loop, started two cycles before,
has not filled its level yet. With a vector at which no loop ends before
the fourth, both reads have filled their levels in time and nothing waits.

A cycle fetches nothing while it waits, while the stream has no vector
ready, and in the n extra cycles of a vector that is issued n extra times
(``REPEAT``, or a one-vector loop). For a vector fetched at edge F, those
are cycles F + 2 to F + n + 1, which follow the cycle that fetches the
second vector after it when the stream keeps up, and a wait that falls on
the first of them leaves no gap.

The table shows runs of ``LOOP`` ends fetched one a cycle, each starting
with more than six loops open. D is a vector at which two loops close, S
one at which a single loop closes, N one at which no loop ends, and X one
at which two loops end, the inner one closes and the outer one runs again.
D' is a D whose inner loop is a two-vector loop that opened at the vector
before.

================ ===================================== ==============================
vectors in a row count in the cycle that fetches each  cycles without a vector
================ ===================================== ==============================
D D D            0 1 2                                 none
D D D D          0 1 2 3                               one, after the fourth
D D D D D        0 1 2 3 (wait) 3                      two, after the fourth and fifth
D D D X          0 1 2 3                               one, after X
D D S D D        0 1 2 2 3                             one, after the fifth
D D N D D        0 1 2 1 2                             none
D D D N D D      0 1 2 3 2 3                           one, after the sixth
D' D D D         0 0 1 2                               none
================ ===================================== ==============================

Three cases differ from the count. The fetch after the second vector of a
two-vector loop in its first pass never waits, because that loop is not
yet on the stack. While the innermost loop is a ``MATCH`` loop at its last
vector or after its first pass, or a ``BRANCH`` loop at its last vector,
the sequencer starts reads as if it ended, so a wait can come later than
the count says, or not at all. A loop whose first vector follows a
repeated vector, opened while six loops are held in registers, can move
one of them to the memory while the repeat is issued, which adds one to
the count. In these cases the count gives no exact prediction, but a wait
still comes only after a vector at which two loops end and the inner one
closes, while loops wait in the memory, and lasts one cycle.

A wait that falls on one of the extra cycles of a repeated vector leaves
no cycle without a vector and does not set ``ISSUE_GAP``. Every other wait
leaves exactly one cycle without a vector at ``pch_`` and sets
``ISSUE_GAP``, so the bit records every gap that the stream did not cause,
whatever the count predicts, apart from the cycles given under "End of a
pattern" for more than two loops that end on a pattern's last vector.

The pattern rule is to keep the count below 3 in the cycle that fetches
each vector at which two loops end and the inner one closes, while loops
wait in the memory. For loop ends fetched one a cycle, each D adds one to
the count, S and X add nothing and N takes one away, and a D or X fetched
with a count of 3 waits. So three D in a row never wait, but D D D X and
D D S D D do. A pattern that breaks the rule gives the same vectors in the
same order at ``pch_``, with the cycles without a vector described above,
and those set ``ISSUE_GAP``. A pattern that breaks the other rules gives
unspecified vectors at ``pch_``, and the logging still matches what was
issued.

Loop behaviour:

- ``LOOP``: after the body's last vector, the sequencer goes back to its
  start until the body has run ``LOOP_COUNT[k]`` + 1 times, then goes on
  with the vector after the body. A one-vector loop is issued
  ``LOOP_COUNT[k]`` + 1 times in a row, like ``REPEAT``.
- ``MATCH``: the body repeats as ``LOOP`` does, and ends early once the
  match decision (below) is true. The next vector after an early end is
  the one after the body. A match that comes before the body has been
  fetched once is kept and takes effect at the end of that first pass. If
  the body has run ``LOOP_COUNT[k]`` + 1 times without a match, the loop
  ends, the sequencer goes on after the body, and ``MATCH_TIMEOUT`` is set.
  The timeout is decided at the end of the last pass, so compares of that
  pass still on their way are not waited for. An early exit that lands on
  the last vector of the enclosing loop counts as the end of that loop's
  pass.
- ``BRANCH``: the fail flag is cleared when the loop starts and at every
  jump back. At the end of each pass the sequencer jumps back to the start
  if the fail flag is set, up to ``LOOP_COUNT[k]`` + 1 passes, else it goes
  on after the body. The flag collects the decisions from the cycle of the
  jump-back fetch to the end-of-pass decision, so a body shorter than
  L + 6 vectors (L of its first compared vector, see "Match decision")
  never sees its own decisions in time and runs once.

A loop reads ``LOOP_COUNT[k]`` in the cycle two before its first vector is
first seen at ``pch_``, so a later write affects only later loops.

End of a pattern
----------------

A loop closes once its last pass has been fetched, whether or not another
vector has been streamed. The sequencer decides the end of a pass in the
cycle after it fetches the pass's last vector. When the vector that it
would go on with is the next one from the stream and the input FIFO holds
none, the loops that end there close at the next edge without a fetch.

Let the last vector streamed so far be fetched at edge F, and so be seen
at ``pch_`` first in cycle f = F + 3 and last in cycle n (n = f unless it
is a ``REPEAT`` or a one-vector loop, which the issue register holds for
its extra issues). The loops that end on it are decided in cycle F and
close at edge F + 1 = f - 2. Where a loop to close still waits in the loop
stack memory, or a fetch would wait for it as given under "Sequencing
field", the close waits in the same way, and two loops close at most in one
edge. ``IDLE`` then rises as given under "Registers", with no further
vector.

A vector W that comes later is fetched as a straight vector. It belongs to
none of the loops that have closed and to every loop still open.

- W transferred at ``vec_`` at edge f - 4 or earlier reaches the FIFO in
  time for the decision in cycle F, is fetched with the close at edge
  f - 2, and is seen in cycle n + 1, unless that fetch waits for the stack
  memory.
- W transferred at edge T = f - 3 or later, from the cycle that decides the
  close on, finds the loops closed and is seen in cycle T + 5, as is any
  vector that reaches an empty sequencer. Where the last vector is a
  ``REPEAT`` or a one-vector loop, the fetch also pauses during its extra
  issues. W is then seen in cycle n + 1 if transferred at edge f - 4 or
  earlier. Transferred at edge f - 3, it is fetched at edge f - 1 and
  waits behind the held vector, so it is seen in cycle n + 2, after one
  cycle without a vector. Transferred at edge f - 2 or later, it is
  fetched at edge n at the soonest and seen in cycle n + 3 or T + 5,
  whichever is later, so two cycles without a vector follow the last issue
  for a transfer up to edge n - 2. For a ``REPEAT`` of 3 seen from cycle
  f to n = f + 3, a transfer at edge f - 3 gives W in cycle f + 5, and one
  at edge f - 2 to f + 1 gives it in cycle f + 6.
- W is checked for ``ADDR_STEP`` only when a loop is still open in its
  first pass, against the address that would follow the closed loop's
  body. With no loop open, nothing is checked.
- If W is transferred at edge I - 1 or earlier, where I is the idle cycle
  given under "Registers", ``IDLE`` does not rise before it, and W
  continues the same pattern. If it comes later,
  ``IDLE`` has risen, a waiting ``CLEAR`` and new ``PIN_DELAY`` values have
  taken effect, and W starts a new pattern.

A loop that ends early, a ``MATCH`` loop whose match decision is true,
closes in the same way when the vector after its body has not been
streamed yet. The outcome of a ``MATCH`` or ``BRANCH`` loop is decided
once, in the cycle after the fetch of its pass's last vector, as under
"Loop behaviour". A match of that cycle counts, so the loop ends without
``MATCH_TIMEOUT``. ``MATCH_TIMEOUT`` of a loop that times out is set as at
a fetch. Decisions of later cycles are no longer watched, because the
loop has closed (see "Match decision").

More than two loops, and up to 30, may end on the last vector of a
pattern, provided the stream stays empty until the last of them has
closed. The sequencer closes two of them at edge f - 2 and decides the
next one in the following cycle, as at any end of a pass, and the vectors
at ``pch_`` are those of the pattern.

An outer loop L that runs again starts its next pass after G cycles
without a vector behind the last issue of the last vector, so its first
vector is seen in cycle n + G + 1. G follows from the number m of loops of
two or more vectors that close inside L (m is 2 or more, and L is the
(m + 1)-th innermost of the loops that end there). G is the larger of
m / 2, rounded down, and m - c, with c from the table below. The
sequencer decides at most two loops a cycle, which gives m / 2. A
decision waits while a loop that it needs still waits in the memory, as
given under "Sequencing field", and L and the loops beyond the sixth come
back from the memory one a cycle, which gives m - c.

.. list-table::
   :header-rows: 1

   * - innermost of the loops
     - c, last vector issued once
     - c, last vector repeated (r extra issues)
   * - two vectors, in its only pass
     - 4
     - 5 when r mod 3 is 1, else 6
   * - two vectors, in a later pass
     - 3
     - 5 when r mod 3 is 1, else 6
   * - three or more vectors
     - 3
     - 4 for r = 1, and from r = 2 on 5 when r mod 3 is 2, else 6

A two-vector loop in its only pass opens in cycle f - 3 and closes in the
same cycle, so it takes a register level without moving one to the
memory, and one loop fewer has to come back. With a repeated last vector
(a ``REPEAT``, or a one-vector loop) the sequencer closes two loops at
each of edges f - 2 and f - 1, decides nothing during the extra issues and
goes on in cycle n - 1. The reads go on meanwhile, and a read that finds
no free level is dropped and started again, so c depends on r. Behind a
two-vector loop in a later pass, the extra issues of the previous pass's
copy of the last vector start in the cycle that decides the close, so the
first read starts a cycle ahead of the decisions, as in the loop's only
pass.

For example, twelve loops whose innermost is a two-vector loop that runs
twice and whose outermost runs again give m = 11, so G is 8 behind a plain
last vector and 5 behind a ``REPEAT`` of 2 (the larger of 5 and 11 - 6).
With the innermost in its only pass, G is 7 behind a plain last vector.

These values hold in every pass of L, where L and the loops inside it are
``LOOP`` loops and, in cycle f - 3, six register levels are taken (or every
open loop is held) and no read of the memory is on its way, as in a pass
of L in which no other loop closes before the last vector. Otherwise G
follows from the register levels and reads given under "Sequencing
field". None of these cycles sets ``ISSUE_GAP``. A vector that reaches
the input FIFO before the last of those loops has closed breaks the
pattern rule, and the vectors that follow at ``pch_`` are
unspecified. Waiting until ``IDLE`` is 1 always avoids it.

Releases 1.0 and 1.1 closed a loop only with the fetch that follows it,
so a pattern that ended on a loop end kept ``IDLE`` at 0 until the pattern
fetch unit sent one more vector.

DUT addresses
-------------

A vector issued for the first time carries the ``vec_addr`` that came with
it. A vector replayed from the loop buffer carries the start address of the
innermost open loop plus its distance from that loop's start index. The
start address of a loop is the address of its first vector, itself
rebuilt when that vector was replayed. When a vector in the first pass of a
loop body arrives with a ``vec_addr`` other than one above the address of
the vector fetched before it (after a ``MATCH`` loop that ended early, its
start address plus L), ``ADDR_STEP`` is set, and the replays use the
rebuilt addresses.

A vector is replayed only inside an open loop, whose start address is
kept with the loop. The sequencing field has no jump or call to another
index, so no vector is reached from outside the loop that holds it.

Issue and compare timing
------------------------

The vector path is a fixed pipeline. A vector fetched (from the stream or
the loop buffer) at edge F is seen at ``pch_`` in cycle F + 3, with
``pch_valid`` 1. A cycle with ``pch_valid`` 0 issues nothing and has
``pch_exp_lo`` and ``pch_exp_hi`` 0 and ``pch_mask`` all ones. The
sequencer fetches one vector a cycle while the stream keeps up, so straight
runs, repeats and loops, also those entered from the stream, issue one
vector every cycle. The only other cycles without a vector are the waits
for the loop stack memory given under "Sequencing field", and those before
an outer loop runs again where more than two loops end on a pattern's last
vector, given under "End of a pattern".

``PIN_DELAY[p]`` is the round trip of pin p in cycles, 1 to ``ALIGN_DEPTH``
(24). For the vector seen at ``pch_`` in cycle n, the block samples pin p's
comparator bits at edge n + ``PIN_DELAY[p]``, so the formatter drives them
in cycle n + ``PIN_DELAY[p]`` - 1. With ``PIN_DELAY[p]`` = 1 the bits
belong in the same cycle as the vector.

``PIN_DELAY`` writes go to a shadow copy. The shadow is taken into use only
while ``STATUS.IDLE`` is 1, so the delays never change under a pattern.
Reads return the value written, clamped to 1 to ``ALIGN_DEPTH``.

Match decision
--------------

The sequencer decides on whole vectors. The compared pins of a vector are
those with mask 0 and at least one expected level set, which are the pins
on which it can fail. Its decision delay L is the largest ``PIN_DELAY``
among its compared pins. A vector seen at ``pch_`` in cycle n with at
least one compared pin is decided in cycle n + L + 2, once the compare of
its slowest compared pin has been registered and collected with the
others. It passes when none of its compared pins fails, and fails
otherwise. A vector without a compared pin is never decided, and a masked
pin, or one with both expected levels 0, takes no part.

A decision is watched when its vector was fetched inside the body of the
innermost open ``MATCH`` or ``BRANCH`` loop, in the pass that the loop is
in now or an earlier one, and the loop is still open in the cycle of the
decision.

- match(c) is true when some watched vector passes in cycle c.
- fail(c) is true when some watched vector fails in cycle c.

Several vectors can be decided in one cycle, when a later vector's
compared pins are faster than an earlier one's. For example, with
``PIN_DELAY`` 4 on pin 0 and 5 on pin 1, a vector V0 seen at ``pch_`` in
cycle n that expects high on both pins is decided in cycle n + 7, and
fails if either pin is low. A following V1 that masks both pins is
never decided, so a match loop of V0 and V1 runs on while pin 1 stays low.

The sequencer uses the decision of cycle c for the fetch at edge c + 1.

- ``MATCH``: if match(c) is true (or an earlier one was kept), the vector
  after the body is fetched at edge c + 1 and seen at ``pch_`` in cycle
  c + 4. The vectors seen in cycles c + 1 to c + 3 were fetched before the
  decision and are issued as usual. For a one-vector body held in the issue
  register, the vector after it is seen in cycle c + 2.
- ``BRANCH``: the fail flag is the OR of fail(c) over the cycles since the
  last clear, including the cycle of the end-of-pass fetch decision.

When the vector that a decision would fetch next is still on its way in
the stream and the decision closes no loop, it is taken again in each
cycle until the vector arrives, and the matches and fails of the waiting
cycles are kept (a kept match, or the branch fail flag). A decision that
closes loops closes them at once, as given under "End of a pattern".

So from the sampling edge of the slowest compared pin of the deciding
vector to the first vector of a taken exit at ``pch_`` there are six
cycles (four for a one-vector body).

Fail logging
------------

Every issued vector gives one result: its 16 fail bits and its DUT
address. Results reach the logging in issue order, a fixed number of
cycles after issue. That number, ``COMPARE_LATENCY``, is the largest
``PIN_DELAY`` in use plus 3, counted from the cycle in which the vector is
seen at ``pch_``. A cycle in which nothing was issued gives no result.

A result fails when any of its 16 fail bits is 1. Each failing result:

- adds one to ``FAIL_COUNT[p]`` for every failing pin (24 bits, holding at
  16,777,215);
- ORs its fail bits into the bitmap word of bucket
  ``(address >> BMAP_SHIFT) mod 1,024``;
- joins the compactor.

The compactor keeps up to four open records, each a DUT address, fail
bits and a count. A failing result whose address and fail bits equal
those of an open record with a count below 65,535 adds one to that count.
Any other failing result opens a new record with count 1, and when four
are already open, the oldest of them is written to the record buffer in
the same cycle to make room. In a cycle without a result, the oldest open
record, if there is one, is written. A passing result changes nothing.
Records are therefore written in the order in which they were opened, at
most one a cycle, and the last ones leave within four cycles after the
last result of a pattern.

For example, a 100-vector loop run 1,000 times at full rate, whose
vectors 10 and 60 fail the same way on every pass, gives two records with
count 1,000. A repeat or a one-vector loop that fails the same way every
time gives one record. A loop with more than four failing vectors, or one
that fails on changing addresses or pins, gives one record a failing
vector, because each new record pushes out the oldest.

Fail record (``frec_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - DUT address
   * - 39:24
     - fail bits, bit 24 + p for pin p
   * - 55:40
     - count, 1 to 65,535
   * - 63:56
     - 0

The record buffer holds 512 records and drains them in order on ``frec_``.
A record is ready to drain in the second cycle after it is written. When
the buffer is full, a record to be written is dropped, ``RECORD_DROPS``
counts it and ``RECORD_OVERFLOW`` is set. With ``frec_ready`` held at 1
the drain keeps up with one record a cycle. The vectors are never held
back for a full buffer, because a pause at ``pch_`` would change the DUT's
timing, so a fail memory controller that stalls ``frec_`` for longer than
the buffer lasts loses records, and only their number is kept.

Registers
---------

The register port addresses 32-bit words. Bits not listed read 0 and
ignore writes, and so do addresses not listed. Every request is
acknowledged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4643_4D01
     - block identifier
   * - 0x001
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``CLEAR``: write 1 to clear the bitmap and the fail counters
   * - 0x002
     - ``STATUS``
     - RO, W1C
     - 0x1
     - bit 0 ``IDLE``, 1 ``CLEARING``, 2 ``RECORD_OVERFLOW``, 3
       ``ADDR_STEP``, 4 ``MATCH_TIMEOUT``, 5 ``STACK_OVERFLOW``, 6
       ``ISSUE_GAP``; bits 2 to 6 are sticky and cleared by writing 1
   * - 0x003
     - ``BMAP_SHIFT``
     - RW
     - 0
     - bits 3:0, 0 to 15
   * - 0x004
     - ``RECORD_COUNT``
     - RO
     - 0
     - records written to the buffer, wrapping
   * - 0x005
     - ``RECORD_DROPS``
     - RO
     - 0
     - records dropped, wrapping
   * - 0x006
     - ``RECORD_LEVEL``
     - RO
     - 0
     - bits 9:0, records waiting in the buffer
   * - 0x007
     - ``COMPARE_LATENCY``
     - RO
     - 
     - cycles from issue to result with the delays in use
   * - 0x008 + k
     - ``LOOP_COUNT[k]``
     - RW
     - 0
     - bits 15:0, k = 0 to 7
   * - 0x010 + p
     - ``PIN_DELAY[p]``
     - RW
     - 1
     - bits 5:0, p = 0 to 15
   * - 0x020 + p
     - ``FAIL_COUNT[p]``
     - RO
     - 0
     - bits 23:0
   * - 0x400 + b
     - ``BITMAP[b]``
     - RO
     - 
     - bits 15:0, bucket b = 0 to 1,023; bit 31 ``BUSY``

``IDLE`` is 1 when no vector is waiting or in flight, no loop is open, and
the logging (results, bitmap updates, records still to be written) has
drained. Records waiting on ``frec_`` do not hold it low, and neither
does a clear sweep.

After the last vector of a pattern, seen at ``pch_`` for the last time in
cycle n, let I be the latest of cycles n + 28 (``ALIGN_DEPTH`` + 4),
n + 5 + D, m + 11 + D and n + 6 + D + k, where D is the largest
``PIN_DELAY[p]`` in use, m is the cycle at ``pch_`` of the last vector that
fails, and k (one to four) is the number of records still open in the
compactor after the last result. With no record open the last term is
left out. ``IDLE`` is 1 from cycle I, provided no vector is transferred
at ``vec_`` at edge I - 1 or earlier.
This holds whether or not that vector ends loops, and needs no further
vector (see "End of a pattern"). Cycle I is the idle cycle. A
``CLEAR`` that is waiting starts its sweep then, so ``vec_ready`` is 0 from
the idle cycle on, and a vector offered in the cycle before is taken and
waits in the FIFO until the sweep ends. ``CTRL`` reads 0. ``BMAP_SHIFT`` is meant to be written
while ``IDLE`` is 1; written during a pattern, which results use the new
value is not specified.

``ISSUE_GAP`` is set in every cycle in which the sequencer holds back a
fetch only because it waits for the loop stack memory, that is, the issue
register would take a new vector and the next vector is ready from the
stream head or the loop buffer. Each such cycle is a cycle without a vector
at ``pch_`` that the stream did not cause, and nothing else sets the bit.
It reads 1 from the second cycle after the wait, before the cycle without
a vector reaches ``pch_``, and so before ``IDLE`` rises at the end of the
pattern. A sticky bit that is set in the cycle of a write that clears it
stays set.

The record buffer counts a record as waiting until its transfer on
``frec_``, including the one offered on ``frec_data``, so
``RECORD_LEVEL`` reads 512 when the buffer is full and the 513th record is
dropped. Out of reset and outside a clear sweep, ``vec_ready`` is 1
whenever the input FIFO has room.

A ``BITMAP[b]`` read needs a cycle in which the read port of the bucket's
memory is free of bitmap updates. It takes the first such cycle within
eight cycles of the request reaching the ``clk_vec`` side. If none comes,
the read is acknowledged with ``BUSY`` set and bits 15:0 zero, and the
bucket is not read. While no fails are being logged, every read is served
with ``BUSY`` 0. An update whose bucket was also updated in one of the
three cycles before takes its word from the pipeline and does not read the
memory. So a read during a pattern that fails at full rate into one memory,
each update into a bucket that none of the three before it hit, returns
``BUSY`` instead of holding the register port, and the host reads the
bitmap again once ``IDLE`` is 1. A read of a word that an update writes at
the same edge returns the word written.

``CLEAR`` waits, with the stream still open, for the first cycle in which
``IDLE`` is 1, and at once if it already is. From that cycle on, the
sequencer takes no vector from the input FIFO and ``vec_ready`` falls.
Zero is written to all 1,024 bitmap words in 512 cycles and to the 16
fail counters, and then the stream resumes. ``vec_ready`` is 0 for 513
cycles from the first cycle of the sweep (cycles I to I + 512 for a
``CLEAR`` that waited). A vector that is accepted while ``vec_ready``
falls waits in the FIFO until the sweep ends.
``CLEARING`` is 1 from the write until the sweep ends, and a ``CLEAR``
written while ``CLEARING`` is 1 is ignored. A stream that never pauses
keeps the block busy, so its ``CLEAR`` waits until the stream stops. The
bitmap is not cleared by reset, so a pattern starts with a ``CLEAR``.

Register handshake
------------------

The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` stable, and keeps them until ``cfg_ack`` is 1. Read data is
valid on ``cfg_rdata`` while ``cfg_ack`` is 1. The master then lowers
``cfg_req``, the block lowers ``cfg_ack``, and the next request may start
once ``cfg_ack`` is 0. A write has taken effect in the ``clk_vec`` domain
before ``cfg_ack`` rises. A request takes a few cycles of each clock
through the two-flop synchronizers.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - loop-buffer fill against replay
     - a replay that reads an index whose write is still queued gets the
       queued vector, so the outcome is as if every vector were written
       the moment it was fetched
   * - bitmap updates to one bucket in consecutive or nearby cycles
     - each update sees every earlier one, so the word is the OR of all
       fail bits logged to the bucket
   * - bitmap read (``BITMAP[b]``) while results are logged
     - either ``BUSY``, as given under "Registers", or a word that holds
       every update whose result reached the logging more than 8 cycles
       before the request reached the ``clk_vec`` side (so every vector
       seen at ``pch_`` more than ``COMPARE_LATENCY`` + 8 cycles before),
       and may hold later ones; an update never waits for a read
   * - ``CLEAR`` while a pattern runs
     - the clear waits, with the stream open, for the first cycle in
       which ``IDLE`` is 1, and the stream is held off during the sweep
   * - vector at ``vec_`` against the close of loops on the last vector
     - a vector transferred at edge f - 4 or earlier is fetched with the
       close and seen in cycle n + 1; one transferred at edge f - 3 or
       later is seen in cycle T + 5, or behind a repeated last vector as
       given under "End of a pattern"; either way it is a straight vector,
       and ``IDLE`` does not rise before it
   * - ``CLEAR`` reaching the ``clk_vec`` side at the close
     - the clear waits for ``IDLE`` as any clear during a pattern does,
       and starts in the idle cycle given under "Registers"
   * - bitmap read (``BITMAP[b]``) during a clear sweep
     - served, with the bucket's old word, or zero once the sweep has
       written that word
   * - ``FAIL_COUNT`` read while results are logged
     - the order is free in the same way as a bitmap read, without
       ``BUSY``
   * - record buffer full while results are logged
     - the vectors go on, and each record to be written is dropped and
       counted until the drain makes room
   * - record write against drain
     - records leave in the order written; a record written at edge n is
       first offered on ``frec_`` in cycle n + 2 or later
   * - ``PIN_DELAY`` write during a pattern
     - the value waits in the shadow until ``IDLE``
   * - ``LOOP_COUNT`` write during a pattern
     - a loop that reads its count (two cycles before its first vector is
       first seen at ``pch_``) after the write's acknowledge uses the new
       value; one that reads it during the access may use either

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain.

While ``rst_vec_n`` is low, ``vec_ready``, ``pch_valid`` and
``frec_valid`` are 0, the pin outputs are idle, every register of the
vector domain returns to its reset value, the record buffer is emptied and
the loop stack is cleared. The bitmap contents are kept but undefined
afterwards.

An access that the vector side has already served when ``rst_vec_n``
falls can still be acknowledged at one of the first three rising edges of
``clk_cfg`` after the fall, because its acknowledge crosses through a
two-flop synchronizer. It completes with the data read before the reset,
and a write acknowledged this way took effect before the reset, which then
returns the register to its reset value. From the fourth rising edge of
``clk_cfg`` after the fall, no acknowledge is given until the vector side
is out of reset. Every other request that is pending when the reset comes,
also one whose acknowledge the reset cancelled before it crossed, waits and
completes once after the vector side comes out of reset. The first request
served after the release takes about three ``clk_cfg`` cycles longer than
usual.

While ``rst_cfg_n`` alone is low, ``cfg_ack`` is 0 and ``cfg_req`` is not
sampled. The vector side runs on with its configuration. A request that
had already reached the vector side completes there once, with the address
and data that the master gave, and no acknowledge for it is given. This
needs ``rst_cfg_n`` low for at least three ``clk_cfg`` cycles, and
``cfg_req`` low from the fall of ``rst_cfg_n`` until it has risen again, as
a master that is reset with the agent gives. A request that is kept up
through the agent reset is served again after it, and a shorter pulse can
let the next request take the acknowledge and read data of the one that
was cut off.

A ``rst_vec_n`` pulse during the last pass of a pattern ends the pattern
there. The loop stack is cleared and ``STATUS`` reads its reset value 0x1.
A ``CLEAR`` that the vector side had served before the reset is dropped,
whether its acknowledge came before the fall or at one of the three edges
after it. A ``CLEAR`` request that was still pending, or whose acknowledge
the reset cancelled, completes once after the reset, as given above, and
its sweep starts at once, since the block is idle. A vector offered in the
first cycle after the reset is taken as usual, because the request needs
several cycles to cross, and the sweep then waits for ``IDLE`` as during a
pattern. A ``rst_cfg_n`` pulse alone during the last
pass leaves the pattern to end as given under "End of a pattern": ``IDLE``
rises in the idle cycle given under "Registers", and a ``CLEAR`` that had
reached the vector side before the reset runs then.

``vec_ready`` rises at the third rising edge of ``clk_vec`` after
``rst_vec_n`` rises, and the register agent samples ``cfg_req`` again from
the third rising edge of ``clk_cfg`` after ``rst_cfg_n`` rises. A transfer
offered in the first cycle after a reset ends simply waits for ready or
acknowledge.
