====================
CSCHED Specification
====================

1 Design
========

CSCHED is the collective scheduler of a 64-port scale-up fabric switch, and one
instance serves all 64 ports. It filters eight egress queue-depth samples per
cycle into a 12-bit moving average per output port, turns the 64 averages
into a cost for each of 16 spanning trees, and grants one 2 KB chunk per cycle to
a ready collective under deficit round-robin (DRR), on the cheapest tree that the
collective allows. Completions retire the chunks, and a collective retires when
all of its chunks have been acknowledged.

The block is one flat level (module ``csched``) in the ASAP7 PDK and contains 12
SRAM macros. It runs at 800 MHz in full-rate mode and at 500 MHz in reduced-rate
mode on one layout, clocked through a glitch-free clock mux inside the block. The ports,
formats and registers are specified in the CSCHED Interface description. The
parameters of the top module are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 58

   * - Parameter
     - Default
     - Range
     - Meaning
   * - ``LANES``
     - 2
     - 2, 4, 8
     - Cost lanes. Sets the size of the block and the refresh time of 16/LANES
       cycles.
   * - ``RESIDENTS``
     - 4
     - 4
     - Resident slots in the grant loop.
   * - ``DRAIN_CYCLES``
     - 256
     - 
     - Length of the drain window after ``rst_n`` in ``sched_clk`` cycles.

2 Units and data flow
=====================

Data flows from the telemetry pins on the north edge through the port groups and
the cost unit to the arbiter at the center, and from there to the grant pins on
the south edge. Descriptors enter from the west and fill the context table, and
completions enter at the center of the south edge and go to the chunk tracker.
The units are listed below in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Modules
     - Function
   * - Port group (x8)
     - ``csched_port_group``
     - Input register of one telemetry lane, moving average of its eight ports,
       its 8-bit slice of the tree masks, and the masked maximum for each lane
   * - Cost unit
     - ``csched_cost_unit``
     - Hop register for the lane maxima, maximum over the eight groups, the
       16-entry cost table and empty flags, the refresh schedule
   * - Scheduler
     - ``csched_scheduler`` with ``csched_desc_intake``, ``csched_pick``,
       ``csched_arbiter``, ``csched_tree_select`` (x5)
     - Descriptor intake, DRR pick, context read, waiting candidate, resident
       slots and grant loop, output skid, active, pending, held and busy vectors
   * - Context table
     - ``csched_context_table`` with ``csched_regfile_64x64`` (x8) and
       ``csched_ack_merge`` (x4)
     - Context words of 256 collectives in four banks, one acknowledgement
       merge cache per bank
   * - Chunk tracker
     - ``csched_tracker`` with ``csched_ram_256x34`` (x4)
     - Tag state of 1,024 chunks, free-tag lookahead, two retire pipes, drain
       window
   * - APB bridge and CSRs
     - ``csched_apb_bridge``, ``csched_csr``
     - ``pclk``-side bridge with a four-phase request and acknowledge, registers
       in the scheduling domain
   * - Clocking
     - ``csched_clocking`` with ``csched_clock_gate``, ``csched_clock_or``,
       ``csched_clock_mux``, ``csched_sync``
     - Glitch-free mux, test muxes, reset synchronizers

Kit cells are instantiated only inside the clocking wrappers, and macros only
inside the two memory wrappers. Every flop outside the clock mux and the reset
synchronizers has a synchronous, active-high reset or none, so all of them can
be scan flops. Datapath flops that need no reset have none.

3 Telemetry and tree costs
==========================

3.1 Moving average
------------------

Telemetry lane *i* carries at most one sample per cycle for a port of group *i*
(ports 8i to 8i+7). Its port group registers the sample at the pins and updates
the average of that port in the next cycle:

``avg <= avg + ((sample - avg) >>> k)``

The difference is a signed 13-bit value and the shift is arithmetic, with
k = ``CTRL.AVERAGE_SHIFT`` + 1 (1 to 4). The average stays between its old value
and the sample, so it cannot overflow. A sample whose port lies outside the
lane's group is dropped and counted. The averages are reset to 0.

3.2 Cost refresh
----------------

The tree table holds 16 masks of 64 bits, and each port group holds an 8-bit
slice of each mask. The cost of a tree is the largest average over the
ports in its mask, and an empty mask gives 4095. In refresh step *s*
(0 to 16/LANES - 1) lane *l* computes tree s x LANES + l. Each port group takes
the maximum over its eight ports and registers it, the cost unit registers
the lane maxima again on arrival and takes the maximum over the eight groups,
and the result is written into the cost table. A full refresh takes 16/LANES
cycles, and ``refresh_done`` pulses when the last tree of a round is written.

The cost unit also keeps a flag ``tree_empty[t]`` for each tree whose mask is
all zero. Both the table entry of 4095 and the flag are kept, and the selects
use the flag (section 4.3).

4 Scheduling
============

4.1 Grant path
--------------

The grant path is a short pipeline that feeds a single-cycle grant loop. Its
stages are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Action
   * - Pick
     - Finds the next ready collective after the round-robin pointer over 256
       bits, among those due in the current round first (section 4.2), and
       puts it into a 2-entry queue with its round bit. A search takes two
       register stages, and a third cycle sets the busy bit of the pick, so
       pick makes at most one pick every 3 cycles.
   * - Read
     - Reads context words L and H of the collective in one cycle.
   * - Waiting
     - Holds the candidate while its tree select runs. The candidate settles
       two cycles after its words arrive.
   * - Slots and loop
     - Up to ``RESIDENTS`` collectives kept in flops, one of which has the turn
       and is granted a chunk each cycle.
   * - Skid
     - A 2-entry output buffer in front of ``grant_data``.

A collective is ready when it is active, has chunks left to issue, and is not
held. Pick skips a collective that is queued, being read, waiting, resident,
or that left the path less than two cycles ago. A collective therefore has at
most one place in the path, and its last word L write has landed before it can
be read again. The grant path does not read a row of word L in the cycle in which
that row is written. At most one collective leaves the path per cycle, and the
cases that make a collective leave never coincide (section 4.2).

4.2 DRR with resident slots
---------------------------

4.2.1 Rounds
~~~~~~~~~~~~

The ready collectives are served in rounds, and each ready collective is due
for one turn in each round. Every collective has a round bit, and the grant
loop holds the current-round flag. A collective whose round bit equals the
flag is due in the current round, and otherwise it is due in the next round.
The bits change as follows:

* A descriptor load makes its collective due in the next round, and so does
  the clearing of a held bit (section 4.4).
* A turn start makes the collective due in the next round. An early turn
  (section 4.2.2) therefore leaves its bit as it was.
* The round ends at a turn change at which no ready collective is due in the
  current round, whether resident, in the pick path or outside it. A held
  collective does not keep a round open. The flag then toggles, and every
  resident, held or not, is due in the new round. The turn that starts in
  that cycle already belongs to the new round.

A resident keeps its round bit in its slot and writes it back when it leaves,
and a picked collective carries its bit through the queue, the read and the
waiting register. The loop sees the collectives outside the path through a
registered reduction, one cycle late, so a round never ends in the cycle after
another round end. Every collective that becomes ready outside the path is due
in the next round, so pick never queues a collective due in the current round
behind one due in the next, which would keep the round from ending.

4.2.2 Turns
~~~~~~~~~~~

The grant loop keeps the contexts of up to four collectives in flops, one per
resident slot. A turn starts by setting the collective's deficit to
min(deficit + quantum, 255). The loop then grants one chunk per cycle, with
issued + 1 and deficit - 1, a new tag and a tracker entry for each grant. Word
L is written once, when the collective leaves its slot. The turn ends after
the grant that brings the deficit to 0 or issues the last chunk, or on a hold.
A hold sets the deficit to 0, as for a flow that runs empty in DRR, so the
deficit is 0 outside a turn and every turn grants at most one quantum.
The next turn starts in the same cycle, so a turn change costs no grant. It
goes to the first of these that exists:

1. The next resident that is due in the current round and not held, in slot
   order after the current slot and wrapping round. When the round ends in
   this cycle, every resident that is not held counts as due.
2. An early turn of the next resident that is not held, in slot order after the
   current slot. This happens only while the collectives still due in the
   current round are on their way through pick, or in the cycle after a round
   end, and it keeps the loop busy (section 7.2).
3. The same collective again, if it still has chunks to issue, is not held and
   has not left its slot. Its deficit is renewed with its quantum.

A slot loaded with the candidate in the same cycle counts as a resident, with
the candidate's round bit. When no resident can take a turn, the loop idles and
starts the next turn in the first cycle in which a resident becomes eligible.

Pick serves the collectives outside the path that are due in the current
round, in collective-number order after its last pick. Only when none of them
is due, as seen one cycle earlier, does it pick a collective due in the next
round, so the next round's first candidates are already on their way when the
round ends.

4.2.3 Slots
~~~~~~~~~~~

The waiting candidate never takes the turn itself. Once its select has
settled, it enters a slot in the first cycle that one is available, and takes
its turn when the rotation reaches that slot. The slot is chosen as follows:

1. The lowest free slot, or the slot of the current collective when that
   collective issues its last chunk in this cycle. A held candidate also
   enters such a slot.
2. With every slot taken and the candidate due in the current round, the slot
   of the longest-resident collective that is not held and is due only in
   the next round. When that collective has the turn, the candidate waits
   until the turn ends without a hold. The counters of the displaced
   collective, after this cycle's grant if it had one, and its round bit are
   written back, and it leaves the path without a hold.
3. With every slot taken by a held resident, the lowest slot. That resident
   leaves the path and its held bit is set.

Otherwise the candidate waits, for example a candidate due in the next round
until the current round ends. A held candidate takes only a slot of case 1.
Without one it is dropped and its held bit is set. A collective that has issued all of its chunks leaves its
slot. The cases in which a collective leaves are exclusive, so at most one
collective leaves the path per cycle.

With up to four ready collectives every one of them is resident, no turn waits
for a context read, and the rounds follow the slot order. For example,
collectives A (quantum 1) and B (quantum 4) settle into the pattern A B B B B
and receive one and four fifths of the grants. With more ready collectives, a
collective leaves its slot at the end of its turn for a candidate and comes
back through pick for its turn in the next round. Because the longest-resident
collective leaves first, every collective passes through the slots in turn.

4.2.4 Fairness
~~~~~~~~~~~~~~

The fairness is stated on the grant stream alone, and a grant counts in the
cycle of its transfer. For the bound, a collective
is ready from the cycle of its first grant on ``grant_data`` to the cycle of its
last grant, and an interval is any run of consecutive cycles. Let i and j be
two collectives that are both ready through the whole interval and are never
held in it, let g be the number of grants of each in the interval and q its
quantum. Then

``| g_i / q_i - g_j / q_j | <= 2``

for any quanta from 1 to 255, when during the interval either of the
following holds:

1. At most four collectives have a descriptor accepted and chunks left to
   grant, held ones included, throughout the interval and the 32 cycles
   before it, and each of them has had its first grant before the interval.
   The lead-in lets a collective that was outside the slots when the count
   fell to four, or that was held outside them, enter a free slot.
2. Every collective that has a descriptor accepted and chunks left to grant
   has a quantum of at least 8, and none of them issues its last chunk in the
   interval.

Each round gives both collectives one turn of exactly their quantum, because a
turn that ends on its deficit leaves the deficit at 0 and a hold clears it.
Only the rounds at the two ends of the interval can be cut, which gives the
constant 2. The bound holds for any number of ready collectives from 1 to 256
under the two conditions, held collectives among them, and also in an
interval that begins after a hold of i or j. Outside them a resident can take early turns while the candidates
due in the round are fetched (section 7.2), and each early turn adds up to one
quantum to that collective's side of the bound. Section 7.2 gives the
measured shares in that case.

4.2.5 Wait after leaving a slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A collective displaced from its slot (case 2 of section 4.2.3) has had its
turn in the current round and is due in the next one. That round cannot end before the collective has had its turn, so its
next turn comes at the latest in the round after the one in which it left. Pick
chooses it after at most two picks of each other collective outside the path,
held ones included, since a held bit clears on every ``refresh_done``, and a
collective whose descriptor is loaded after that next round has begun is never
picked ahead of it. The wait therefore grows with the number of active
collectives, held ones included, and not with the collective numbers.

4.3 Tree select
---------------

Each resident slot and the waiting candidate have a separate
``csched_tree_select``, five in all, and each runs in each cycle on the live cost
table. A select first removes the empty trees from the collective's allowed mask
and then finds the lowest weighted cost ``cost[t] << weight[t]`` (15 bits) among
the trees left. The lowest tree index wins a tie. The select is pipelined over
two stages, so the tree and hold decision used by any grant, including the first
grant of a turn, is at most two cycles old.

4.4 Holds
---------

A collective is held when no tree of its allowed mask is usable or when its
lowest weighted cost exceeds ``HOLD_THRESHOLD``. A hold is taken on the
collective's select output. It ends the turn without a grant and sets the
deficit to 0, so the first turn after the hold grants one quantum. The
collective stays in its slot with its select running, and the rotation skips
it while the select holds it. When a round ends, a held resident is due in the
new round like every other resident, since it has missed its turn. A resident
therefore takes part in the rotation again within the two cycles of its
select after its cost falls, and its first grant comes after the rest of the
turn in progress and at most one further turn of each resident. A collective
that entered its slot while held is due in the next round until a round end,
as a new descriptor is. When the rotation gives it the turn at once, the
first grant after the hold reaches ``grant_data`` at most R + 9 cycles after
the sample that ends the hold, counted as v - c of section 7.1.

A held resident keeps its slot while any resident is not held, since a
candidate then displaces an unheld resident or waits (section 4.2.3). It leaves its slot
only when every slot holds a held resident and an unheld candidate is waiting,
and a held candidate leaves the path when it finds no open slot. Such a
collective has its held bit set, and pick skips held collectives. All held
bits clear on ``refresh_done``, at the end of each full refresh round. A hold
set in the cycle of ``refresh_done`` wins, so that collective waits for the
next round. After its held bit clears, the collective is due in the next
round and passes through pick, read and the waiting select like a new
descriptor. When a slot is open and no other collective waits ahead of it,
its first grant then reaches ``grant_data`` at most 2R + 19 cycles after the
sample that ends the hold (v - c), plus the turns that the residents due in
the current round still have and the turns of the residents that come before
its slot once that round has ended. Only such a collective outside the path
misses the bound of section 7.1, because the block has five selects and
cannot watch the costs of collectives outside the path.

Note that the reset value of ``HOLD_THRESHOLD`` (32,767) lies above the largest
weighted cost (4095 << 3 = 32,760), so after reset only a collective without a
usable tree is held.

4.5 Descriptor intake
---------------------

The intake registers ``desc_ready`` and holds up to two descriptors. It checks
the descriptor at its head in a register stage and then writes both context
words, so it takes at most one descriptor every 2 cycles. A descriptor with
zero total, zero quantum or an empty allowed mask is dropped and counted as
soon as it is checked, even when its collective is active. A valid descriptor
whose collective is still active waits at the head, and the descriptors behind
it wait too, until that collective's active bit clears. The active bit clears
only when the acknowledged count of the old collective has reached its total,
so no old acknowledgement can reach the new context.

Up to four context banks can retire a collective in one cycle, while the
retire event to the counters carries one per cycle. The surplus is kept in a
backlog counter and paid out one per cycle, so ``RETIRE_COUNT`` counts every
retirement.

5 Completions and retirement
============================

Each completion bus can carry one completion per cycle and has no ready, so the
block takes two completions in every cycle. A completion marks its tag completed
in the tag state flops. A completion whose tag is not outstanding, or is
already completed, is dropped and counted. When both buses carry the same tag in
one cycle, ``cmpl0`` completes it and ``cmpl1`` is dropped and counted.

Two retire pipes each take one completed tag per cycle from a tracker bank that
the grant is not writing. Pipe 0 serves tracker banks 0 and 1, and pipe 1 banks
2 and 3. While both banks of a pipe hold completed tags, the pipe takes them in
turn, so a backlog in one bank delays a completed tag in the other by at most
one cycle when the grant writes neither bank. A pipe reads the tracker entry, frees the tag, and
sends the collective number to the acknowledgement merge cache of that
collective's context bank. The cache has four entries of collective and count.
It adds its counts to the acknowledged field of word H by a read, an add and a
write, forwards its last writes, and takes the data of any prefetch read of
the same collective instead of reading the row itself. When acknowledged reaches
total the collective retires and its active bit is cleared. The tag state acts
as the completion queue, so no completion is lost, and a tag is freed without
waiting for the context.

6 Memories
==========

6.1 Context table
-----------------

The context of a collective is 128 bits, split into two 64-bit words that are
held in four banks (bank = collective[1:0], row = collective[7:2]). Each bank
has one ``fakeregfile_64x64`` macro for word L and one for word H, each with one
read port, one write port and a per-bit write mask. The fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Word
     - Fields (bits)
     - Written by
   * - L
     - total [15:0], issued [31:16], allowed [47:32], quantum [55:48],
       deficit [63:56]
     - descriptor load, grant loop
   * - H
     - acknowledged [15:0], total copy [31:16], weights [63:32]
     - descriptor load, merge cache

Word H carries a copy of total so that a retire needs word H alone. The use of
each port of a bank in one cycle is fixed by the following priorities.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Port
     - First claim
     - Other users
   * - L read
     - Context read of the next candidate
     - none
   * - L write
     - Grant loop (write-back of a collective that leaves its slot, at most
       one per cycle)
     - Descriptor load when the port is free
   * - H read
     - Context read of the next candidate
     - Merge cache when the read leaves the port free. A full cache (four
       entries), or an entry refused the port 16 times in a row, takes the
       port and delays the context read by one cycle. A retire event is
       therefore written back within 21 cycles.
   * - H write
     - Merge cache
     - Descriptor load when the port is free

The refusal claim of the H read port is a guard that does not act in
operation. Context reads come at least five cycles apart, and the cache's
read turn visits each entry every four cycles, so an entry that waits in a
cache with room to spare is read within eight cycles and is never refused 16
times in a row.

A resident collective keeps its counters in the slot flops, and its word L is
written only when it leaves its slot. The written issued count and deficit are
the values after its last grant. The written deficit is 0, since a collective
leaves its slot only after its last chunk or last credit, outside its turn, or
on a hold.

A descriptor load writes both words when neither write port of its bank is
claimed. After 16 cycles of waiting it takes both write ports for one cycle
(``load_stall``). In that cycle the loop makes no grant and no word L write, and
the merge cache holds its write.

6.2 Chunk tracker
-----------------

The tracker holds one entry per tag in four ``fakeram7_256x34`` macros
(bank = tag[9:8], row = tag[7:0]), each with a single read-write port. An entry
contains collective [7:0], tree [11:8] and sequence [27:12], and bits [33:28] are
zero. The grant writes its entry in the cycle that it allocates the tag, and
this write has priority over the retire reads. The outstanding and completed
bits of all 1,024 tags are flops.

6.3 Macro figures
-----------------

The Liberty models of both macros are typical only. Each timing and power
figure that depends on them is an estimate, and their timing carries a 10%
derate (section 12). The macros are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 12 20 16 26

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Use
   * - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.0
     - 234.1
     - context words L and H
   * - ``fakeram7_256x34``
     - 4
     - 8.93 x 42.0
     - 375.1
     - tracker entries

The total macro area is 8 x 234.1 + 4 x 375.1 = 3,373 um2.

7 Latency and throughput
========================

7.1 Sample to grant
-------------------

A depth sample must influence a grant within a full cost refresh plus 11 cycles.
The count is v - c, where the sample is on the telemetry pins in cycle c and
the grant that reflects it is on ``grant_data``, with ``grant_ready`` high, in
cycle v. R = 16/LANES is the refresh time. The steps of the path are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - Input register
     - 1
   * - Moving average
     - 1
   * - Wait for the step that computes the tree
     - at most R - 1
   * - Group maximum (registered in the port group)
     - 1
   * - Hop register at the cost unit
     - 1
   * - Cost table
     - 1
   * - Tree select of the slot
     - 2
   * - Grant in the loop
     - 1
   * - Skid output
     - 1
   * - Total
     - at most R + 8

The limit is R + 11, which leaves three cycles for registers that placement may
add. At four lanes the path takes at most 12 cycles against a limit of 15. The
testbench reports the worst case it sees (``bench_max_sample_to_grant_cycles``)
together with R read from ``CAPABILITY`` (``bench_refresh_cycles``), and their
difference must not exceed 11. The testbench uses the same count, and the
worst case it has measured at LANES 2 is 15 (R + 7).

The count applies to a collective whose turn comes at once. A held collective
that keeps its slot takes part in the rotation again from the output of its own
select, and its first grant after the hold reaches ``grant_data`` at most R + 9
cycles after the sample that ends the hold (v - c), within the limit. A held
collective outside the path misses the limit (section 4.4). Whether a resident
kept its slot or entered one after the hold, the rotation may give the turns of
other residents first, and these turns are not counted in the limit.

7.2 Grant rate
--------------

The block sustains one grant per cycle for any quantum of 1 or more with
``grant_ready`` high. The reasons are these:

* A turn change happens in the cycle of the last grant of a turn, and the next
  turn comes from a slot without a context read.
* The grant loop writes word L only when a collective leaves its slot, so a
  descriptor load finds the port free in almost every cycle and seldom takes
  it by force. The loop's tracker write has priority in the tracker bank.
* The free-tag lookahead is registered and offers a tag every cycle while tags
  are free.
* Two retire pipes free up to two tags per cycle, twice the grant rate.

Tags do not run out. A tag is outstanding for the fabric's completion latency,
which may not exceed ``DRAIN_CYCLES`` (256 cycles), plus about six cycles of skid,
input register and retire pipe. At one grant per cycle that keeps about 262 tags
of the 1,024 outstanding.

The loop does not wait for a collective that is due in the current round but
is still in the pick path. A resident due in the next round takes an early turn
instead (section 4.2.2), so the loop stays busy whenever any resident can take
a turn. The candidate path delivers one collective every 5 cycles at best
(a read into the empty waiting register, the words, and two cycles of select),
while a turn can be as short as one cycle. With more than four ready
collectives and turns shorter than that, the candidates cannot replace the
residents as fast as the turns end, and the early turns shift grants toward
the collectives that are resident at the time. Because the longest-resident
collective is displaced first, the early turns spread over all collectives,
and the shares drift from the quanta only when the quanta differ. Pick makes
at most one pick every 3 cycles and does not limit the rate further. The
shares measured by the scheduler unit testbench (runs ``mix``, 6,000 cycles of
steady traffic with one grant in every cycle) are listed below with the exact
DRR shares.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Ready collectives and quanta
     - Measured share of each collective (%)
     - Exact DRR share (%)
   * - 5 at quantum 1
     - 20.0 each
     - 20.0
   * - 5 at quantum 8
     - 20.0 each
     - 20.0
   * - 7 at quantum 1
     - 14.2 to 14.3
     - 14.3
   * - 4 at quantum 1, 1 at quantum 8
     - 7.9 to 9.5, and 63.5 for quantum 8
     - 8.3, and 66.7 for quantum 8
   * - 5 at quantum 1, 1 at quantum 8
     - 7.4 to 9.9, and 59.2 for quantum 8
     - 7.7, and 61.5 for quantum 8

With quantum 1 among quantum 8 the larger quantum therefore receives 3 to 4
percentage points less than its exact share, and the difference of section
4.2.4 grows with the length of the interval. On the grant stream of the same
runs, up to the first last chunk, the largest difference is 751 for 5 at
quantum 1 and 1 at quantum 8 (47,259 grants) and 4 for 7 at quantum 1
(209,943 grants). Runs within the conditions of section 4.2.4 (5, 7 and 12
collectives at quanta 8 to 255, and 3 or 4 collectives at quanta 1 to 200)
reach exactly 2.

A cycle without a grant occurs only in the following cases:

- the start of traffic through an empty grant path
- a descriptor load that takes the write ports after waiting 16 cycles
- a context read delayed by a full merge cache in a cycle when the loop needs
  the candidate
- a hold, which with every resident held lasts until pick brings an unheld
  collective, after at most two picks of each other collective at about 5
  cycles each
- a ``grant_ready`` stall
- the drain window after ``rst_n``

The testbench measures ``bench_grants_per_kcycle`` over 1,000 cycles of
steady traffic, and it must reach 1,000.

With the grant path empty, the first grant of a collective is on
``grant_data`` at most 15 cycles after its descriptor is transferred. The
stages of sections 4.1 and 4.5 give this count, listed below from the cycle of
the transfer.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - Intake register and check
     - 2
   * - Context write, which sets the active and pending bits
     - 1
   * - Pick (section 4.1), after up to two cycles of waiting for its next
       search
     - 3 to 5
   * - Queue and context read
     - 2
   * - Waiting register and select
     - 3
   * - Slot load, turn start and grant in the loop
     - 1
   * - Skid output
     - 1
   * - Total
     - 13 to 15

The scheduler unit testbench measures 13 to 15 cycles at LANES 2 and 8. A
collective loaded during the drain window waits in the grant path, and its
first grant is on ``grant_data`` in the third cycle after the window ends.

8 Size
======

The cost lanes set the size of the block. The cell count will be taken at the
first synthesis, and ``LANES`` is then set to the value that comes nearest
50,000 placed cells. Until then the figures below are estimates for four lanes.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Cells (estimate)
     - Flops (estimate)
   * - Port groups (moving average, tree slices, lane maxima)
     - 17,000
     - 2,300
   * - Cost unit
     - 3,000
     - 250
   * - Arbiter
     - 8,000
     - 1,200
   * - Chunk tracker (tag state, allocation, retire)
     - 10,000
     - 2,200
   * - Context control, descriptor intake
     - 3,500
     - 600
   * - APB, CSRs, clocking
     - 2,500
     - 350
   * - Buffers, hold fixing and scan after placement
     - 6,000
     - 
   * - Total
     - 50,000
     - 6,900

Each lane adds or removes about 3,000 cells, mostly in the port groups. The
arbiter figure was made for two selects. The resident slots add four register
sets of about 105 flops and three more selects, which is estimated at about
6,000 cells, so the four-lane estimate becomes about 56,000 cells and two lanes
come to about 50,000. The first synthesis decides between them. At two lanes the
refresh takes 8 cycles and the sample-to-grant path at most 16 cycles against a
limit of 19.

The planned size is corrected to the measured one. At two lanes the frozen RTL
has about 91,000 cells at synthesis and about 97,000 placed (90,879 and 96,914
in run r08), against the estimate of 50,000. The difference lies mostly in two
places that the estimate undercounted. The chunk tracker searches its tag state
by content for every completion and retire, and the arbiter, the cost unit and
the port groups carry five selects across the 16 trees. Both serve the
function, so nothing is cut or padded to meet the estimate, and no limit of the
specification is missed by the count.

The rounds of section 4.2 add logic to the arbiter, and the schemes that were
weighed for them are listed below with their estimated cost. The chosen one is
the cheapest that gives the bound of section 4.2.4.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Scheme
     - Cells (estimate)
     - Cost in timing and function
   * - Round bit per collective and a current-round flag (chosen)
     - 2,500
     - 256 flops with their updates, a registered 256-bit reduction of the due
       collectives outside the slots, a one-hot read of the picked
       collective's bit, and about 20 flops for the bits in the path and
       slots, the flag and the residence order of the slots. The loop gains
       two gate levels in its turn choice. The wait after leaving a slot is
       up to two rounds.
   * - Active list of ready collective numbers in flops (classic DRR queue)
     - 9,000
     - 2,048 flops, a 256-way write decode and an 8-bit 256-to-1 read. It
       gives a wait of exactly one round. At ``refresh_done`` up to 252 held
       collectives return at once, which the list can take back only one per
       cycle, so a second list or a scan of the held bits is also needed.
   * - Finish tags per collective (virtual time)
     - 20,000
     - 4,096 flops for 16-bit tags and a minimum over 256 tags that takes at
       least three stages. It is exact for any quanta but needs a slower pick.
   * - Eight resident slots
     - 12,000
     - Four more slot register sets and selects. The shares are exact up to
       eight ready collectives and fail in the same way above.
   * - Priority for displaced collectives in pick
     - 500
     - Starves the collectives outside the slots whenever more than four are
       ready.

9 Clocks and modes
==================

9.1 Clocks
----------

The clocks of the block are listed below. Each is defined on its port except
``sched_clk``, which is generated at the output of the glitch-free mux.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Clock
     - Period (ns)
     - Setup / hold uncertainty (ps)
     - Source and use
   * - ``clk_full``
     - 1.25
     - 40 / 10
     - Core PLL, full-rate source
   * - ``clk_reduced``
     - 2.00
     - 60 / 10
     - Second PLL, reduced-rate source, asynchronous to ``clk_full``
   * - ``sched_clk``
     - 1.25 or 2.00
     - as its source
     - Mux output, clocks all scheduling logic and the 12 macros
   * - ``pclk``
     - 10
     - 300 / 10
     - APB bridge, asynchronous to all other clocks
   * - ``scan_clk``
     - 10
     - 300 / 10
     - Scan shift, reaches every chain flop through the test muxes

9.2 Modes
---------

The three modes are listed below, and each has a separate SDC.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Mode
     - Pins
     - Clocking
   * - full
     - ``test_mode`` = 0
     - ``sched_clk`` from ``clk_full``
   * - reduced
     - ``test_mode`` = 0
     - ``sched_clk`` from ``clk_reduced``
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``scan_clk`` drives ``sched_clk`` and the ``pclk`` tree

In a functional mode the unselected source is stopped at its gate by case
analysis on that gate's enable, held at 0. Both source clocks stay defined in
all modes because the synchronizers of the mux run on them.

9.3 Glitch-free mux
-------------------

The mux is a clock gate on each source (``ICGx1``) followed by an OR and the test
mux, three cells from each source to the root of ``sched_clk``. A selection
register takes the synchronized ``rate_sel`` and accepts a new value only after
the previous switch has completed on both sides, so both sides always act on the
same selection. Each side's enable comes from a falling-edge synchronizer on its
own clock and rises only after the other side's disable has been seen through
its synchronizer.

In the logic, the output never has a high or low phase shorter than 625 ps, half
the ``clk_full`` period. The RTL bench and the zero-delay netlist simulation
hold every phase to this bound.

With the routed layout's delays, the mux is judged against its own sources. At
the mux output and at each sampled clock pin, no high phase during or after a
switch may be shorter than the shorter of the two sources' settled high phases
at that pin, and likewise for low phases. The settled phases are measured in
the same run and corner while one source alone has driven the pin for some
time: before the first switch, in the last eight periods of each settled step,
and in the traffic after the last switch. The only tolerance is the simulator's
resolution of 1 ps. The timed simulation also reports the settled duty cycle of
each source at every probed pin.

A fixed bound of 625 ps cannot serve there, because a buffered clock path falls
more slowly than it rises. At 800 MHz both phases reach 625 ps only with no
duty-cycle distortion at all, so the bound failed on every settled full-rate
low phase, whether the rate switched or not. In run r15 the shortest full-rate
low phase was 621 ps at SS and 622 ps at FF at the mux output, and 609 to
618 ps at the sampled clock pins, the same before, during and after the
switches. The minimum pulse widths of the clock pins are checked in the same
simulation.

``rate_sel`` must stay stable for 16 ``clk_reduced`` cycles. A shorter change may
be ignored, but it cannot open both gates. The mux has no reset, and neither
reset changes its selection, so ``sched_clk`` keeps its rate through a reset and
the synchronous resets behind it can act. From any power-up state the mux
settles within 16 cycles of each source. Its flops are kept out of the scan
chains.

9.4 Test mode
-------------

With ``test_mode`` = 1 the test muxes make ``scan_clk`` the root of ``sched_clk``
and of the ``pclk`` tree, and the reset synchronizers are bypassed so that the
internal resets follow ``!rst_n`` and ``!presetn`` directly. Scan capture can
then control both resets. ``scan_out`` is gated by ``test_mode`` and is 0 in the
functional modes.

9.5 Clock-domain crossings
--------------------------

The scheduling domain and the ``pclk`` domain meet only at the APB bridge. The
crossings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Signal
     - Direction
     - Method
   * - ``bridge_request``
     - ``pclk`` to ``sched_clk``
     - 2-flop synchronizer in the CSR unit
   * - ``bridge_write``, address, write data, strobe
     - ``pclk`` to ``sched_clk``
     - Held stable while the request is high, captured after the synchronized
       request
   * - ``bridge_acknowledge``, ``scheduler_in_reset``
     - ``sched_clk`` to ``pclk``
     - 2-flop synchronizers in the bridge
   * - ``bridge_read_data``, ``bridge_error``
     - ``sched_clk`` to ``pclk``
     - Held stable while the acknowledge is high, captured after the
       synchronized acknowledge
   * - ``rate_selected``
     - mux to ``sched_clk``
     - 2-flop synchronizer in the CSR unit
   * - ``rst_n``, ``presetn``, ``rate_sel``
     - pins
     - Reset synchronizers and the mux synchronizers

The held buses are not synchronized. Their paths are bounded by a datapath-only
maximum delay of one period of the receiving clock, so that they settle before
the synchronized control signal can capture them.

10 Resets
=========

10.1 Effect of each reset
-------------------------

The block has two resets, and each is synchronized into its domain by two
plain flops. All logic behind them uses a synchronous reset. No port accepts a
transfer while the logic behind it is in reset. The effect of each reset alone
is described below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While low
     - After release
   * - ``rst_n``
     - Resets the scheduling domain and all CSRs, including the tree masks.
       ``desc_ready`` and ``grant_valid`` are 0, telemetry samples and
       completions are dropped, and APB accesses end with PSLVERR. The clock
       mux selection and the APB bridge are not affected.
     - Descriptors are accepted at once. For ``DRAIN_CYCLES`` cycles completions
       are dropped and no grant is made (``STATUS.DRAIN`` = 1). Software must
       write the tree masks again.
   * - ``presetn``
     - Resets only the ``pclk``-side bridge. The scheduling domain, the CSRs
       and all traffic continue. A transfer cut by the reset may or may not
       have taken effect.
     - The bridge starts a new request only when the crossing handshake is
       idle, so an access in the first cycle after release is extended with
       PREADY low.

The drain window protects against stale completions. A chunk granted shortly
before ``rst_n`` can complete after the release, when its tag may already belong
to a new chunk. The window drops all completions until the fabric's longest
completion latency has passed.

10.2 Minimum length of rst_n
----------------------------

``rst_n`` must be held low for at least 160 ns. This covers, in sequence, the
settling of the clock mux from any state, the reset synchronizer, and the abort
of an APB transfer that is crossing into the scheduling domain. The pclk side
must see the scheduling reset and drop its request before the CSR unit leaves
reset, or a stale request would be served after the release. The derivation
below takes ``sched_clk`` at the reduced rate (2 ns) and counts an asynchronous
edge through a 2-flop synchronizer as three cycles of the receiving clock.

.. list-table::
   :header-rows: 1
   :widths: 58 24 18

   * - Step
     - Cycles
     - Time (ns)
   * - Clock mux settles
     - 16 ``clk_full`` + 16 ``clk_reduced``
     - 52
   * - ``rst_n`` through the ``sched_clk`` synchronizer
     - 3 ``sched_clk``
     - 6
   * - First reset edge clears the control flops, port registers and CSRs and
       sets ``scheduler_in_reset``
     - 1 ``sched_clk``
     - 2
   * - ``scheduler_in_reset`` through the bridge synchronizer
     - 3 ``pclk``
     - 30
   * - Bridge ends the transfer with PSLVERR and drops its request
     - 1 ``pclk``
     - 10
   * - Dropped request seen through the CSR request synchronizer
     - 3 ``sched_clk``
     - 6
   * - Total
     - 
     - 106

The 160 ns minimum leaves 54 ns of margin. After release, ``sched_reset`` falls
two or three ``sched_clk`` cycles after ``rst_n`` rises, and the drain window of
``DRAIN_CYCLES`` cycles follows (320 ns at full rate, 512 ns at reduced rate).

10.3 Minimum length of presetn
------------------------------

``presetn`` must be held low for at least 80 ns (8 ``pclk`` cycles). The bridge
needs 30 ns to see the reset through its synchronizer and one more cycle to
clear its request. The rest of the minimum lets the crossing handshake return to
idle before the release, with ``sched_clk`` at the reduced rate:

.. list-table::
   :header-rows: 1
   :widths: 58 24 18

   * - Step
     - Cycles
     - Time (ns)
   * - ``presetn`` through the ``pclk`` synchronizer
     - 3 ``pclk``
     - 30
   * - First reset edge drops ``bridge_request``
     - 1 ``pclk``
     - 10
   * - Dropped request seen through the CSR request synchronizer
     - 3 ``sched_clk``
     - 6
   * - CSR unit drops ``bridge_acknowledge``
     - 1 ``sched_clk``
     - 2
   * - Dropped acknowledge seen through the bridge synchronizer
     - 3 ``pclk``
     - 30
   * - Total
     - 
     - 78

The handshake is therefore idle at the release in all cases that the
derivation covers. Where it is not, because ``sched_clk`` was stopped by a rate
switch, the bridge waits for it, as described in section 10.1.

11 Physical plan
================

11.1 Outline
------------

The outline is 4.5:1 with the long edges north and south, against the two
neighbors. The core is sized from the cell estimate of section 8 at an average
of about 0.14 um2 per ASAP7 cell and the macro area of section 6.3, at a
starting utilization of 53% (cells and macros over the core area):

* Cells: 50,000 x 0.14 um2 = about 7,000 um2.
* Macros: 3,373 um2.
* Core area: (7,000 + 3,373) / 0.53 = 19,572 um2.
* Width: sqrt(19,572 x 4.5) = 296.8 um, taken as 296 um.
* Height: 19,572 / 296 = 66.1 um, taken as 66 um (about 244 rows of 0.27 um).

The resulting core of 296 x 66 um has an aspect ratio of 4.48 and a utilization
of 53.1%. The first synthesis fixes the cell area, the same calculation is
repeated with it, and the outline is then frozen with the RTL.

The RTL was frozen at commit 0fa7a9e. Its synthesis gives 10,496 um2 of cells,
701 um2 more once the flops become scan flops, 3,373 um2 of macros and 5,996
tap cells. At 53% and 4.5:1 with a margin of 1.08 um on each side, the outline
frozen with it is listed below. Later changes keep it, and the floorplan prints
the outline it would have sized for comparison.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Figure
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 359.640
     - 79.920
     - 28,742.4
   * - Core
     - 357.480
     - 77.760
     - 27,797.6

11.2 Bands
----------

The floorplan follows the data flow in two bands. The north band (the upper
22 um) holds the eight port groups as columns of 37 um, group 0 at the west end,
each under its telemetry pins. The 768-bit depth vector stays inside its
columns, and only the lane maxima (12 x LANES bits per group) travel to the cost
unit at the center. From the end columns that is about 150 um, which is why the
maxima are registered again on arrival.

The south band (the lower 44 um) holds the macros and the control logic. A
center region 40 um wide at the middle of the core holds the cost unit, pick,
slots, loop, selects, skid and clocking, above the grant and completion pins.
The context macros stand west of it and the tracker macros east of it, each
bank as a face-to-face pair with its control in an 8 um channel between the
two macros. Neighboring pairs stand back to back, 5.4 um apart (two halos and
1.4 um), and the gap carries a soft blockage. The planned regions are listed
below from west to east, in um from the west core edge.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Region
     - Contents
     - Span (um)
   * - Descriptor intake
     - Intake and its skid, at the west pins
     - 0 to 11
   * - Context banks 0 to 3
     - Four pairs of word L and word H macros, with each bank's control and
       merge cache in its channel
     - 13 to 128
   * - Center
     - Cost unit and arbiter
     - 128 to 168
   * - Tracker macros
     - Two pairs, with the retire pipes in their channels
     - 168 to 225
   * - Tag state, APB and CSRs
     - Tag state flops, free-tag lookahead, bridge and CSR unit at the east
       pins
     - 227 to 296

A context pair is 8.36 + 8 + 8.36 = 24.7 um wide, so the four pairs and three
gaps take 4 x 24.7 + 3 x 5.4 = 115 um. A tracker pair is 25.9 um, and the two
pairs and their gap take 57 um. West of the middle the context group, the
center's half and the halo need 115 + 20 + 2 = 137 um of the 148 um available,
which leaves 11 um for the intake. Note that a 12 um channel would need 153 um
and would not fit this core.

The band loads come out as follows. The port groups (17,000 cells, about
2,380 um2) fill 37% of the north band (6,512 um2). In the south band
(13,024 um2) the macros take 3,373 um2 and their halos and gaps about
1,900 um2, and the remaining 4,620 um2 of cells fill 59% of the free area.

11.3 Macros
-----------

The macros stand upright with their M4 pins facing the channel of their pair
(MY for the west macro, R0 for the east one), flush with the south core edge.
Their halos are set explicitly to 2 um. The kit's default of 10 um would make a
tracker macro 52 um tall with its halo, more than the 44 um south band, while
42 + 2 um fits exactly.

11.4 Pins
---------

Each port belongs to one interface, and each interface has one edge. Pins on
the north and south edges are on M5 and pins on the east and west edges on M4.
On the south edge the four clock and reset pins sit at the middle at 0.864 um
pitch, the grant pins west of them and the completion pins east of them, all
within the center region less its halos. On the east edge the APB pins take
the upper half and the scan pins the lower half. The pin counts and pitches are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Interfaces
     - Pins
     - Pitch (um)
   * - North
     - Telemetry, 19 pins within each 37 um port group column
     - 152
     - 35 / 19 = 1.84
   * - South
     - Clocks and ``rst_n`` (4), grants (42), completions (22)
     - 68
     - grants 15.4 / 42 = 0.37, completions 15.4 / 22 = 0.70
   * - West
     - Descriptors
     - 130
     - 66 / 130 = 0.51
   * - East
     - APB (90) in the upper half, scan (19) in the lower half
     - 109
     - APB 33 / 90 = 0.37, scan 33 / 19 = 1.7

The densest pins (0.37 um) are still more than seven M4 or M5 tracks apart.

11.5 Power grid
---------------

The grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps that carry the
block's supply pins for the top's M8 grid. The macros get M5 straps over their
M4 supply pins. Signals are routed on M2 to M7, and M8 and M9 are left to the
top. Static IR drop is analyzed with power entering only where the top's M8
straps cross the block's M7 straps, with 2 mW per macro at 800 MHz and the cell
activity of the sustained workload run.

11.6 Clock tree
---------------

The clocks enter at the middle of the south edge and are routed, matched, to the
glitch-free mux and the test mux at the center of the die, since insertion delay
is counted from the mux inputs. The mux cells and every flop on the two source
clocks are placed there as one cluster, and the test mux is sized up to a
two-drive LVT cell because it drives the trunk root.

``sched_clk`` drives a buffered horizontal trunk, symmetric about the center.
The tracker macros reach 43 um, past mid height, so the trunk runs just above
them. The trunk has three levels of ``BUFx16f_ASAP7_75t_SL``. The root stands at
the center, a half buffer at the center of each half of the die, and a tap above
the center of each port group column. Each half buffer drives the four taps of
its half, and each tap drives every register in its column. The root and half
nets are routed at double spacing.

The tree builder makes the leaf trees below the taps from SLVT buffers
(``BUFx4_ASAP7_75t_SL`` to ``BUFx12f_ASAP7_75t_SL``), with clusters of up to 25
sinks within 80 um. Its own root buffer behind each tap is removed, so a tap
drives the first level of its tree. A leaf buffer whose sinks see more than
40 ps of slew at SS on the leaf wire estimate is sized up, at most to
``BUFx16f_ASAP7_75t_SL``. A macro clock pin loads 25 fF, as much as a leaf
cluster, so each macro gets a ``BUFx12f_ASAP7_75t_SL`` of its own on the net
that feeds the nearest leaf buffer. The macros then see the same depth as the
registers without slowing a leaf. No layer range is set for clock nets. The
tree is built with the long wires estimated on M5 and M6, and the leaf nets are
routed mostly on M2 and M3.

``pclk`` enters at the east edge with the APB pins, and its test mux sits beside
the bridge. The tree builder makes its tree from the test mux output.

11.7 Scan
---------

There are 8 chains of 1,235 and 1,236 flops, stitched by placement. The
``pclk``-domain flops are joined to their chain through one lockup latch. The
mux flops and reset synchronizer flops are not scanned, and no chain ends on
the first stage of a synchronizer. A full load at 100 MHz takes about 12.4 us.

12 Timing budgets
=================

12.1 Register to register
-------------------------

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF,
in all three modes on one layout. The logic that fits one full-rate stage is
derived below. The flop figures are those of the kit's SS library for
``DFFHQNx1`` at a typical load, and the clock OCV is taken on the half of the
350 ps insertion that launch and capture do not share.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1,250
   * - Setup uncertainty
     - -40
   * - Skew
     - -80
   * - Clock OCV (5% of 175 ps, launch and capture)
     - -18
   * - Flop setup
     - -20
   * - Left for clock-to-output and logic, derated by 5%
     - 1,092 / 1.05 = 1,040
   * - Flop clock-to-output
     - -75
   * - Logic per stage
     - about 965

Each stage is therefore held to about 0.95 ns of logic. Any 256-bit find-first,
16-way minimum or 8-input 12-bit maximum gets a separate stage. The grant loop
needs about 0.6 ns. At the reduced rate the same calculation gives about 1.66 ns
per stage, so the full-rate mode sets the register-to-register paths.

12.2 Macro paths
----------------

The macros have a clock-to-output delay of 218 ps and a setup time of 50 ps, both
from typical-only models and derated by 10% to 240 ps and 55 ps. At full rate a
path from a macro output to a flop has (1,250 - 40 - 80 - 18 - 20 - 240) / 1.05
= 811 ps of logic. A path from a flop into a macro has
(1,250 - 40 - 80 - 18 - 55) / 1.05 - 75 = 932 ps. These figures are estimates
until the macros have corner models.

12.3 Ports
----------

The port budgets give the share of the period that the neighbor uses outside
the block, as input or output delay. The neighbors' clock trees are matched to
this one, so the delays refer to a clock edge with the same insertion as
``sched_clk``. What remains inside is the period less the external share and the
setup uncertainty, and each port is registered next to its pins to use it. The
budgets follow the practice in the study notes "DC学习(时序分析和命令)" (DC
learning: timing analysis and commands), section "实际情况" (Practical
situation), on time budgets for ports. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Ports
     - Share
     - External, full (ps)
     - Inside, full (ps)
     - External, reduced (ps)
     - Inside, reduced (ps)
   * - Telemetry and completions (in)
     - 40%
     - 500
     - 710
     - 800
     - 1,140
   * - Grants (in and out)
     - 45%
     - 560
     - 650
     - 900
     - 1,040
   * - Descriptors (in and out)
     - 55%
     - 690
     - 520
     - 1,100
     - 840
   * - APB (in and out)
     - 
     - 5,000
     - 4,700
     - 5,000
     - 4,700

Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each output sees 4 fF,
except the descriptor ports, which see 10 fF. In the shift mode all ports have
5 ns of input and output delay against ``scan_clk``.

12.4 Clock targets
------------------

The insertion delay of ``sched_clk`` must not exceed 350 ps from the mux inputs
in either functional mode at any corner, to match the neighbors' trees, and its
skew must not exceed 80 ps. The insertion was estimated at 330 to 410 ps at SS
before design, so this target is tight and is measured at the first clock tree.
Before clock tree synthesis the skew target is added to the setup uncertainty
and the network latency is modeled, and after it the clocks are propagated. This
follows the study notes "DC学习(时序分析和命令)", sections "时钟偏差的建模"
(Modeling clock uncertainty) and "时钟延迟的建模" (Modeling clock latency). No
more than 35% of the cells may be SLVT, and LVT is the main flavor.

13 Measured figures
===================

The figures below were measured by the flow, the testbench and the project's
scripts, each in the run named beside it (records in the runs folder). Figures
that rest on the macro models are estimates. Figures not yet measured say so.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Target
     - Measured
   * - Cells at synthesis
     - about 91,000 (corrected from the estimate of 50,000, section 8)
     - 94,659 (run r20)
   * - Cell area at synthesis
     - about 7,000 um2
     - 14,221 um2 (run r20)
   * - ``LANES``
     - nearest the size estimate
     - 2, the smallest accepted count (run r02)
   * - Outline
     - 4.5:1 from 53%
     - die 359.640 x 79.920 um, core 357.480 x 77.760 um, frozen (section
       11.1)
   * - Utilization at the floorplan
     - 53%
     - 54.51% on the frozen outline, and 57.96% routed (run r20)
   * - ``bench_grants_per_kcycle``
     - at least 1,000
     - 1,000 (``test=workload``)
   * - ``bench_max_sample_to_grant_cycles`` - ``bench_refresh_cycles``
     - at most 11
     - 15 - 8 = 7 (``test=workload``, commit 3276614)
   * - ``sched_clk`` insertion from the mux inputs, full and reduced
     - at most 350 ps
     - 280.4 and 283.5 ps at SS, 180.5 and 181.6 ps at FF, routed and
       extracted (run r20)
   * - ``sched_clk`` skew, full and reduced
     - at most 80 ps
     - 59.0 ps at SS, 33.5 ps at FF, routed and extracted (run r20)
   * - Shortest ``sched_clk`` phase in the switch simulation
     - at least 625 ps in the RTL bench and the zero-delay run; in the
       timed run, no phase shorter than the shorter settled source phase at
       the same pin (section 9.3)
     - 625 ps in the RTL bench (100 seeds) and in the zero-delay netlist
       simulation; no runt in the timed netlist simulation at SS and FF,
       settled full-rate duty 50.3 to 51.4% (run r20)
   * - Static IR drop per rail
     - at most 2.5%
     - 0.80% (5.63 mV), an estimate on the macro models (run r20)
   * - Setup and hold slack, three modes, SS and FF
     - at least 0
     - setup +39.9 ps in mode full at SS, hold +2.9 ps worst of all modes
       and corners (mode shift at SS, run r20)
   * - SLVT share of cells
     - at most 35%
     - 16.32% of 102,838 routed cells (run r20)
