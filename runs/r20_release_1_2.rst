================================================================
Run r20: release 1.2, held collectives and repair, SIGNOFF PASS
================================================================

What was run
------------

Release 1.2 mends three defects of the DRR rounds that involve held
collectives (CSCHED Specification, sections 4.2 and 4.4) and the electrical
check of the repair stage after routing. The RTL change is commit 3276614.

- A collective evicted or dropped with a hold kept its round bit. When its
  held bit cleared while that bit named the current round, pick queued it
  behind a waiting candidate of the next round. The queued entry kept the
  round open and the candidate could take no slot, so with four held and
  two unheld collectives one unheld collective got no grant for 3,332
  cycles (scheduler bench run ``starve``: wait 3,333 cycles against a
  limit of 83). A collective whose held bit clears is now due in the next
  round.
- A resident held when the round flag flipped kept a bit that then named
  the next round, so residents before it took two turns ahead of it after
  the hold (run ``residual``). Every resident is now due in the new round
  at a round end.
- A hold left the quantum of the cut turn in the deficit, so the first turn
  after it ran to two quanta (runs ``holds`` at seeds 9 and 18, 3.0 and
  3.75 against the bound of 2). A hold now clears the deficit.

``make route RUN=r20`` ran at commit 3276614 in a fresh clone with an empty
build folder, 8 threads, from 11:43. ``make signoff RUN=r20`` then ran in
the same folder twice, as described below. Every stage up to detailed
routing kept its stamp in both (inputs unchanged), so those databases are
the ones a ``make signoff`` at the release commit builds.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Stage
     - Time
     - Note
   * - synth to place
     - 18 min
     - 94,659 cells, 14,221 um2 at synthesis
   * - tree, cts
     - 30 min
     - 3,585 hold buffers
   * - grt
     - 19 min
     - setup +46.31 ps, hold +8.74 ps, 36.10% usage, no overflow
   * - route
     - 66 min
     - 42,663 markers at iteration 0, 0 at the end, peak 31.5 GB
   * - repair
     - 7 min
     - 69 hold swaps, worst extracted hold +9.33 ps
   * - finish, views
     - 26 min
     -
   * - sign-off run
     - 32 min
     - SIGNOFF PASS

First sign-off at e5fbf3c
-------------------------

The first ``make signoff`` ran at commit e5fbf3c, with the repair stage's
new electrical checks. The stage made 24 hold swaps and reported success,
but its own hold figure stayed at -6.50 ps, and the sign-off run failed
only its slack check:

.. code-block:: text

   FAIL  slack        53 of 54 items passed
         fail hold/shift/SS: -0.005803 ns (at least 0),
         u_csr.bridge_read_data[4]$_SDFFCE_PP0P_/QN to
         u_apb_bridge.apb_prdata[4]$_SDFF_PP0_/D; 6 of 20747 endpoints miss
   SIGNOFF FAIL csched (not signed off): 28 passed; failed: slack

In mode shift the APB flops are clocked about 117 ps after the CSR flops
(scan_clk arrival 452 ps against 335 ps at SS). The six paths run from a
CSR read-data flop through one ``NOR2x1_ASAP7_75t_R``, already the slowest
flavor, into ``apb_prdata``, so the stage had no data cell left to slow.

Two repairs were tried on a copy of the routed database. A
``BUFx2_ASAP7_75t_R`` before each of the 17 endpoints under 5 ps, placed
and routed incrementally, stopped detailed routing with DRT-1231 (a scan
flop's SE pin without an access point), first with the neighbouring cells
free to move and again with them held, and was dropped. Commit 2ece885
lets a flop take the next slower flavor when a hold path has no data cell
left to slow and every input of the flop keeps 30 ps beyond the setup
margin, and it stops the stage on a hold miss (FLW-66). The swap step then
made 69 swaps, among them the CSR read-data flops and the intake's
``load_word`` flops that drive the context macros directly, and the worst
extracted hold went from -6.50 to +9.33 ps with setup unchanged at
+39.91 ps.

Commit 2ece885 first set the flop room in ``flow/backend.mk``, which is an
input of every stage from the clock tree on. ``make signoff`` therefore
started the tree stage again. It was stopped after 20 s, before the stage
wrote a database (``4_1_cts_tree.odb`` kept its time of 12:07, and only the
stage's log was overwritten). Commit 90c29cb moved the setting into
``flow/route_repair.tcl`` and restored ``flow/backend.mk`` byte for byte.
The tree stamp, which the stopped stage had removed, was written again from
its inputs' hash, and the clock tree stamp computed from it matched the
stored one, so the stamps stand for the databases built at 3276614.

Second sign-off at 90c29cb
--------------------------

``make signoff RUN=r20`` at commit 90c29cb from 15:05 reran repair, finish
and the views, then the sign-off run:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       11 of 11 items passed
   SIGNOFF PASS csched: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The lock and record checks are not applicable in a clone outside the
project's workspace. No pin is over its limits: the worst slew is 0.2586 ns
at SS against 0.32 ns and the worst capacitance 15.53 fF at FF against
23.04 fF. The worst hold is +2.86 ps in mode shift at SS (``apb_pstrb[3]``
to ``bridge_strobe[3]``, an input path), and +11.68 ps at FF in the
functional modes (``load_word_h[54]`` to the context macro's
``wdata_in[54]``).

``signoff run signoff/csched.toml -j 4 --release`` on the same checkout and
build folder, with its own output folder, started at 16:11 beside the own
checks:

.. code-block:: text

   PASS  faults       14 of 14 items passed, 1567 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS csched: 30 passed; not applicable: lock, antenna, rebuilt, levels

The fourteen faults are the eleven deliberate bugs in the DRR rounds and the
three layout faults: a runt from the rate switch's handshake, an early arc
off in the shift min model, and ``hold_swap_weakest``, which weakens the
hold swaps of the repair stage and must stop it with FLW-64.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - ``make scan_shift``, ``make four_state``, ``make clock_switch_netlist``
     - PASS
   * - ``make clock_switch_sdf``
     - PASS, no runt at SS or FF; settled full-rate duty 50.5 to 51.4% at SS
       and 50.3 to 50.8% at FF (``runs/r20_clock_switch_sdf.txt``)
   * - ``make check_liberty``
     - PASS, every arc of the 12 max and 12 min models within 0.01 ps
   * - ``make clock_report``
     - PASS (table below)
   * - ``make utilization``
     - FAIL, 54.51% at the floorplan against 52.0 to 54.0%. The outline is
       release 1.0's and may not grow (listed as ``floorplan_utilization``)
   * - ``make slvt_share``
     - PASS, 16.32% against at most 35%

``make clock_report`` on the routed and extracted layout:

.. code-block:: text

   mode     corner insertion ps   skew ps  high ps  low ps  sinks  verdict
   full     slow          280.4      59.0    637.7   607.0   9817  PASS
   full     fast          180.5      33.5    633.2   613.0   9817  PASS
   reduced  slow          283.5      59.0   1012.4   982.3   9817  PASS
   reduced  fast          181.6      33.5   1008.8   987.4   9817  PASS

The skew at SS rose from 32.2 ps (run r17) to 59.0 ps, within the limit of
80 ps, and the clock pin slew at TT from 45.3 to 51.1 ps. The clock tree
settings are those of release 1.1. The column and branch tables that
``make clock_report`` now prints show the cause on the same database (mode
full, SS). The tree builder left one register on a second-level net of tap
3, beside its leaf buffers, and that register is the earliest sink at 221.3
ps, 15.3 ps ahead of the next one. The mean arrivals of the trunk columns
spread by 15.5 ps, from 250.3 ps (tap 5) to 265.8 ps (tap 7), and the latest
sink is a context macro on tap 1 at 280.4 ps. Without the one register the
skew is 43.8 ps.

.. code-block:: text

   column             count    min ps   mean ps    max ps
   clock_tap_1         1353     254.9     264.3     280.4
   clock_tap_3         1255     221.3     259.3     269.8
   clock_tap_5          987     236.6     250.3     259.1
   clock_tap_7         1341     258.6     265.8     274.4

   branch             1  sinks on a net that also feeds tree buffers
                  221.3 ps  u_scheduler.u_arbiter.u_loop.slot_total[50]$_DFFE_PP_/CLK on clknet_2_0__leaf_clock_tap_3_net

The worst clock pin slew at TT (51.1 ps, ``group[3].u_port_group.shift[2]``)
is on a leaf net of 25 sinks whose BUFx8 driver stands at the lower corner of
the cluster, 15 um below its farthest sinks. The tree stage does not move a
register off a branch net, and no layout run has tried it.

Release 1.2 against release 1.1
-------------------------------

Run r17 is release 1.1 (commit 4b9f47b). Sign-off figures come from each
run's sign-off report, insertion and skew from ``make clock_report``, and
the rest from the flow's logs. Power and IR drop rest on the macros'
typical-only models and are estimates.

===================================  ======================  ======================
Figure                               1.1 (run r17)           1.2 (run r20)
===================================  ======================  ======================
Cells at synthesis                   93,422                  94,659
Cell area at synthesis               14,129 um2              14,221 um2
Placed cells, final                  101,884                 102,838
Cell area, final                     12,561 um2              12,620 um2
Utilization, floorplan / routed      54.18% / 57.75%         54.51% / 57.96%
Setup at SS: full, reduced, shift    +17.4, +432.5, +391.5   +39.9, +420.0, +385.9
                                     ps                      ps
Hold, full: SS, TT, FF               +26.2, +15.0, +7.2 ps   +33.3, +21.1, +11.7 ps
Hold, reduced: SS, TT, FF            +26.2, +15.0, +7.2 ps   +33.3, +21.1, +11.7 ps
Hold, shift: SS, TT, FF              +13.7, +15.0, +7.2 ps   +2.9, +8.9, +11.7 ps
sched_clk insertion, full, SS / FF   270.6 / 176.0 ps        280.4 / 180.5 ps
sched_clk insertion, reduced         283.5 / 181.3 ps        283.5 / 181.6 ps
sched_clk skew, SS / FF              32.2 / 25.5 ps          59.0 / 33.5 ps
Clock pin slew at TT                 45.3 ps                 51.1 ps
Power, workload, TT, full            93.4 mW (68.6 macros)   93.5 mW (68.6 macros)
Static IR drop, VSS / VDD            0.80% / 0.74%           0.80% / 0.74%
Hold buffers at the tree stage       3,790                   3,585
Hold swaps after routing             6                       69
Detailed routing time, peak memory   76 min, 32.5 GB         66 min, 31.5 GB
SLVT share                           16.95%                  16.32%
===================================  ======================  ======================

The worst hold at FF moved from the flop-to-macro path of release 1.1
(+7.2 ps) to +11.7 ps, because the repair stage now slows such flops. The
worst hold of all is now in mode shift at SS (+2.9 ps, ``apb_pstrb[3]`` to
``bridge_strobe[3]``). The repair stage times with the flow's constraints,
not the mode SDCs with their port budgets, and read +9.33 ps as its worst.

Pictures and hand-off
---------------------

``runs/r20_routing.png`` shows all routing and ``runs/r20_clock_tree.png``
the clock nets, both from ``make pictures`` on this run's final database.
``make views`` wrote ``build/flow/handoff`` at commit 90c29cb on this run's
final database. Its manifest, written by ``scripts/handoff_manifest.py``, is
kept as ``runs/r20_handoff_MANIFEST.json``.

Not run
-------

Only one layout run was made, so this release has no second clean run to
compare its databases with. The repair stage's send-back of a hold swap
that puts a pin over a limit found nothing to send back on this layout.
