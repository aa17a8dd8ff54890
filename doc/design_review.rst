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
testbench runs and flow steps that show each fix, and this column is kept in
step with the testbench as runs are added or renamed.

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
     - ``test=chunk_once`` (one to three ready collectives in one bank at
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
     - ``test=completion_burst`` (both buses in each cycle, one collective and one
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
     - ``test=cost_step`` (``bench_max_sample_to_grant_cycles``),
       ``test=hold_seven``
   * - R5
     - The latency steps add up to 16/LANES + 7, not + 6, and the lane maximum
       from the end columns leaves 20 ps of the cycle after 150 um of wire.
     - medium
     - A hop register at the cost unit. The path is now 16/LANES + 8 cycles
       with 3 to spare.
     - Setup at SS after placement, ``test=cost_step``
   * - R6
     - ``rate_sel`` goes to reduced and back within 5 ns. The two sides act on
       different samples and both gates are open for about 2 ns.
     - high
     - A selection register accepts a new value only after the previous switch
       has completed on both sides. ``rate_sel`` must be stable for 16
       ``clk_reduced`` cycles.
     - Netlist switch simulation full, reduced, full (shortest phase),
       ``test=rate_sel_glitch``
   * - R7
     - ``rst_n`` in reduced mode forced the mux to full rate. The clock paused
       with ``grant_valid`` high, the receiver took one grant two or three
       times, and a descriptor could be lost at the release.
     - high
     - The mux has no reset and neither reset changes its selection. The mux
       settles within 16 cycles of each source from any state.
     - ``test=reset_sched`` in each rate mode, with a descriptor and an APB
       access in the first cycle after release
   * - R8
     - Tag 0x012 is granted one cycle before ``rst_n``. After the reset the
       same tag goes to a new chunk, and the old completion retires that chunk
       while it is still in flight.
     - high
     - After ``rst_n`` completions are dropped and no grant is made for a drain
       window that covers the fabric's longest completion latency
       (``DRAIN_CYCLES``).
     - ``test=stale_completion`` (stale completions during and after the
       window)
   * - R9
     - A at quantum 1 and B at quantum 4 are the only ready collectives. After
       A's one-chunk turn B is still being fetched, so A renews its deficit
       and keeps granting. The shares come out 4:4 instead of 1:4.
     - high
     - Up to four collectives stay in resident slots in the loop and take
       their turns from there, with renewal only when no other turn is due.
     - ``test=drr_shares`` (A and B alone, then three and four ready
       collectives)
   * - R10
     - A descriptor arrives for a collective that is still active. The old
       completions count toward the new collective and the loop overwrites the
       new word L, so both collectives are corrupted.
     - high
     - The intake holds such a descriptor until the active bit clears.
       ``ACTIVE`` and ``STATUS.INTAKE_WAITING`` are readable.
     - ``test=descriptor_active``
   * - R11
     - The first two grants of a turn use the tree of the previous collective
       or a stale tree, which at quantum 1 can be a tree the collective does not
       allow.
     - high
     - Each resident slot and the waiting candidate have a separate select
       running in each cycle.
     - ``test=turn_first_tree`` (tree of each grant checked against the model)
   * - R12
     - With a threshold above 4095 an empty tree (cost 4095) beats real
       weighted costs, and chunks are granted on a tree with no outputs.
     - high
     - Each select removes empty trees from the allowed mask. A collective with
       no usable tree is held.
     - ``test=empty_tree``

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
