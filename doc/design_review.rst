====================
CSCHED Design Review
====================

1 Findings
==========

The plan was reviewed by reviewers who had no part in it and who had only the
requirements and the plan. Each finding below comes with a concrete failing
case worked through the plan. Findings R1 to R8 came from the first review, and
R9 to R12 from a second review of the corrected plan. All twelve were confirmed
and are fixed in the design. The runs named in the last column are the
testbench runs and flow steps that show each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Collectives A and B at quantum 8. A is picked again while it is still
       in the grant loop, so its word L is read before ten of the loop's writes
       land. Issued and deficit fall back by six, chunks 2 to 7 are granted
       twice, and A retires early.
     - high
     - A collective has at most one place in the grant path. Pick skips a
       collective that is queued, read, waiting or resident, or whose last
       write has not landed.
     - ``test=shares`` (one to three ready collectives in one bank at
       quantum 1 and 8, every chunk granted once)
   * - R2
     - One collective at quantum 1 with completions in each cycle. The context
       read takes the bank in each cycle, so retires cannot read, and a
       read-add-write of one row per cycle loses increments. The collective
       never retires, tags run out, and the rate falls to about 500 grants per
       1,000 cycles.
     - high
     - Tags are freed when the tracker entry is read. A 4-entry merge cache per
       context bank adds the counts, forwards its last writes, and takes the read
       port only when full. Word H carries a copy of total.
     - ``test=completions`` (both buses in each cycle, one collective and one
       bank), ``test=workload``
   * - R3
     - Quantum 1. The loop grants in one cycle and loads the next candidate in
       the next, so each turn costs an extra cycle and the rate halves.
     - high
     - The end of a turn is decided on the counters after the grant, and the
       next turn starts in the same cycle.
     - ``test=workload`` at quantum 1 and at mixed quanta
       (``bench_grants_per_kcycle``)
   * - R4
     - Quantum 255 on tree 2. Tree 2's cost rises one cycle into the turn, but
       the tree was chosen only at the start, so about 500 cycles of grants go
       to it and the hold never fires.
     - high
     - A select runs in each cycle on the live cost table for the collective
       being granted. Held collectives get a held bit that lasts until the end
       of the refresh round.
     - ``test=workload`` and ``test=holds`` (``bench_max_sample_to_grant_cycles``),
       ``test=holds`` (seven held, the eighth granted every cycle)
   * - R5
     - The latency steps add up to 16/LANES + 7, not + 6, and the lane maximum
       from the end columns leaves 20 ps of the cycle after 150 um of wire.
     - medium
     - A hop register at the cost unit. The path is now 16/LANES + 8 cycles
       with 3 to spare.
     - Setup at SS after placement (run r04), ``test=workload``
   * - R6
     - ``rate_sel`` goes to reduced and back within 5 ns. The two sides act on
       different samples and both gates are open for about 2 ns.
     - high
     - A selection register accepts a new value only after the previous switch
       has completed on both sides. ``rate_sel`` must be stable for 16
       ``clk_reduced`` cycles.
     - RTL clock switch bench (100 seeds, shortest phase 625 ps); the netlist
       switch simulation is not run yet
   * - R7
     - ``rst_n`` in reduced mode forced the mux to full rate. The clock paused
       with ``grant_valid`` high, the receiver took one grant two or three
       times, and a descriptor could be lost at the release.
     - high
     - The mux has no reset and neither reset changes its selection. The mux
       settles within 16 cycles of each source from any state.
     - ``test=rate`` (``rst_n`` in reduced mode) and ``test=resets``, with a
       descriptor and an APB access in the first cycle after release; the
       reset sweep runs in full rate only
   * - R8
     - Tag 0x012 is granted one cycle before ``rst_n``. After the reset the
       same tag goes to a new chunk, and the old completion retires that chunk
       while it is still in flight.
     - high
     - After ``rst_n`` completions are dropped and no grant is made for a drain
       window that covers the fabric's longest completion latency
       (``DRAIN_CYCLES``).
     - ``test=resets`` (stale completions during and after the
       window)
   * - R9
     - A at quantum 1 and B at quantum 4 are the only ready collectives. After
       A's one-chunk turn B is still being fetched, so A renews its deficit
       and keeps granting. The shares come out 4:4 instead of 1:4.
     - high
     - Up to four collectives stay in resident slots in the loop and take
       their turns from there, with renewal only when no other turn is due.
     - ``test=shares`` (A and B alone, then three and four ready
       collectives)
   * - R10
     - A descriptor arrives for a collective that is still active. The old
       completions count toward the new collective and the loop overwrites the
       new word L, so both collectives are corrupted.
     - high
     - The intake holds such a descriptor until the active bit clears.
       ``ACTIVE`` and ``STATUS.INTAKE_WAITING`` are readable.
     - ``test=completions`` (intake waiting for the retirement)
   * - R11
     - The first two grants of a turn use the tree of the previous collective
       or a stale tree, which at quantum 1 can be a tree the collective does not
       allow.
     - high
     - Each resident slot and the waiting candidate have a separate select
       running in each cycle.
     - ``test=holds`` (the waiting collective's tree rises above the
       threshold)
   * - R12
     - With a threshold above 4095 an empty tree (cost 4095) beats real
       weighted costs, and chunks are granted on a tree with no outputs.
     - high
     - Each select removes empty trees from the allowed mask. A collective with
       no usable tree is held.
     - ``test=telemetry`` (empty-tree case from the model's vectors)

Review of the resident-slot change
----------------------------------

The resident slots, the per-slot selects, the intake hold and the empty-tree
flags changed the architecture, so the specification was reviewed again by a
reviewer who had no part in it and who had only the requirements and the
specification. The findings are listed below with their state. The rounds of
the grant path, which changed the pick, the slot choice and the turn order,
closed R13, and R16 within the conditions of section 4.2.4. R16 stays open for
quanta below 8 with more than four ready collectives, R14 for held collectives
that cannot keep a slot, and R17 is unchanged. Each residual case is stated in the specification and listed
in the sign-off pending list.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R13
     - Three long collectives in slots 0 to 2 and a stream of total-4
       collectives arriving every 4 cycles. Each newcomer took the freed slot
       and the turn at once, so the long collectives got no grant while the
       stream lasted.
     - high
     - A candidate only enters a slot and the turn always passes to the next
       resident in slot order. The ready collectives are served in rounds
       with a round bit per collective. A new collective joins the next
       round, and pick serves the collectives due in the current round
       first, so a displaced collective has its next turn by the end of the
       next round, after at most two picks of each other collective outside
       the path, held ones included (CSCHED Specification, section 4.2.5).
     - scheduler unit testbench, run ``newcomers`` and every run with
       displacements, which assert the wait of section 4.2.5 (93 picks in
       ``newcomers``, 237 before)
   * - R14
     - A held collective alone, LANES = 4. Its held bit clears, it is picked
       and selected, and the select says hold just before a lower cost lands.
       The grant that reflects the sample comes 19 cycles after it, against
       15.
     - high
     - A held resident keeps its slot and its select and is skipped in the
       rotation, so it grants within 16/LANES + 9 cycles of the sample. A
       candidate now displaces an unheld resident that has had its turn in
       the round, and a held resident only when every slot is held, so a held
       collective keeps its slot whenever an unheld resident is present.
       Residue: a held resident displaced with every slot held, and a
       candidate held on arrival without an open slot, wait for the next full
       refresh and the pick pipeline. Five selects cannot watch the costs of
       collectives outside the path (section 4.4).
     - scheduler unit testbench, runs ``release`` and ``residual`` at LANES 4
       and 2, which also bound the turns ahead of a collective released from
       a hold (section 4.4). Open for the residue, which misses the limit of
       section 7.1 (2R + 19 instead)
   * - R15
     - The cost unit, arbiter and resident selects were planned in the centre
       of the south band, at 148% of the area that is free there.
     - high
     - Only the port groups are fenced, each in a region sized from its own
       cells at the placement density. The cost unit, arbiter and selects are
       placed freely by the timing-driven placer, which spreads them over the
       free area of both bands. The outline is sized from the synthesized
       area, not from the plan's estimate.
     - placement run record
   * - R16
     - Five to seven ready collectives. An evicted collective is away for at
       least six cycles, so a large quantum is under-served (quanta 1, 1, 1, 1
       and 8 give the quantum-8 collective 38% instead of 67%).
     - medium
     - Rounds with a round bit per collective and a current-round flag. Each
       ready collective is due for one turn per round, a displaced collective
       is the longest-resident one that has had its turn, and a bound of 2 on
       the difference in grants per quantum of two ready collectives is
       stated with its conditions (section 4.2.4). With short turns and more than four ready collectives, early
       turns of the residents remain and their measured shares are stated
       (section 7.2).
     - scheduler unit testbench, runs ``mix`` for 5, 6, 7, 8, 16, 64 and
       256 collectives, which assert the bound under its conditions (worst
       2.000), and the top-level run ``fairness``. Open for quanta below 8
       with more than four ready collectives (751 for quantum 8 among five of
       quantum 1, listed). A hold clears the deficit, so the bound also holds
       in intervals that begin after a hold (runs ``holds``)
   * - R17
     - A second descriptor for an active collective blocks the intake, so
       descriptors for other collectives behind it wait until it retires.
     - medium
     - None. Order is kept for all descriptors, and the fabric manager reads
       ``ACTIVE`` before it reuses a collective number. The rounds do not
       change the intake.
     - ``doc/interface.rst``, descriptor rules
   * - R18
     - Streams of very short collectives. Pick makes one pick every three
       cycles, so collectives of one or two chunks cannot keep one grant per
       cycle.
     - medium
     - None. The throughput figure is stated for collectives of at least
       three chunks.
     - specification, throughput
   * - R19
     - Short collectives all in one bank. Each descriptor load waits for a
       cycle in which the loop does not write that bank's word L.
     - medium
     - The loop writes word L only when a collective leaves its slot, so a
       load waits only for a write-back in its own bank. The load still takes
       the port after 16 cycles of waiting, which bounds the delay.
     - specification, memories
   * - R20
     - All outputs of a tree are cleared while a collective is granting on it.
       A few grants still carry the tree before the flag reaches the selects.
     - low
     - None. The window is stated: the empty flag follows the mask write
       after 2 cycles and the selects after 2 more.
     - ``doc/interface.rst``, tree masks


2 Budgets that were recomputed and hold
=======================================

The reviewers recomputed the following budgets of the plan, and each holds.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Budget
     - Recomputed figure
     - Against
   * - Macro area
     - 3,373 um2
     - plan figure
   * - Core
     - 296 x 66 um, 53.1% utilization, aspect 4.48
     - 53% start, 4.5:1
   * - Pin pitch
     - north 1.9 um, west 0.51 um, east about 0.6 um, each over its whole
       column or edge
     - routable on M4 and M5
   * - Port budgets
     - 520 ps or more from pin to first register at full rate
     - port registers next to the pins
   * - Sample to grant
     - at most 16/LANES + 8 cycles
     - 16/LANES + 11

The insertion delay of ``sched_clk`` was estimated at 330 to 410 ps at SS against
the 350 ps target. It does not clearly hold, so it is marked as tight and is
measured at the first clock tree.
