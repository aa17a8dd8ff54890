==================================================
Run r09: repair after routing, on the r08 database
==================================================

The repair stage after detailed routing (``flow/route_repair.tcl``) was
developed on the routed database of run r08 (``5_2_route.odb``, before fill),
in a build folder of its own at 4 threads, while the clean-checkout run r10
went through placement and the clock tree. Each trial extracts the routed
layout with the kit's rule set, reads the SPEF at both corners and repairs. The
extracted slack equalled sign-off's on the same layout:

.. code-block:: text

   route repair: routed, extracted
   worst slack max -86.92
   worst slack min -0.33          (flow SDC of r08, no scan_clk)
   tns max -15645.03

1 Trials
========

The trials are listed below in the order they ran. The commit is the one
whose flow SDC or script the trial used, with the script as then written.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Trial
     - What was run
     - Result
   * - 1
     - repair_design, repair_timing for setup and hold, legalization with
       unchanged cells locked, wires of changed nets destroyed, incremental
       global and detailed routing (flow SDC with scan_clk, commit 59dbc86)
     - 205 slew buffers, 170 resized, 4,631 hold buffers (shift paths without
       the APB delay chain), 5,000 cells changed and 4,579 nets unrouted.
       The detailed router's first iteration ran over the whole block and
       stood at 1,518,048 markers and 37.2 GB at 30% after 13 min, when it
       was stopped to leave memory for run r10.
   * - 2
     - threshold-voltage swaps first, before the global router's
       incremental mode
     - crash in ``grt::GlobalRouter::addDirtyNet`` from
       ``odb::dbInst::swapMaster`` (signal 11)
   * - 3, 4
     - swaps inside the incremental mode, then repair_design
     - swaps: 74 cells, setup from -86.92 to +10.27 ps, TNS 0. repair_design
       then stopped on the partial global routes of the routed database:
       ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
       '_152105_/Y' ... found route to 1 pins, expected 10``
   * - 5
     - a fresh global route first (it routed no net, since every net has
       wires), then swaps, repair_design and hold repair capped at 2% of the
       cells
     - 144 swaps (setup +7.35 ps), 254 slew buffers, 415 hold buffers, 3,423
       cells changed. The incremental detailed route again started over the
       whole block: 16.6 GB at 10% after 4 min, rising as in trial 1. It was
       stopped when run r10's detailed routing started.
   * - 6
     - swaps only, then fill (the stage as committed)
     - 74 swaps, setup from -86.92 to +10.27 ps with the routing unchanged,
       fill and the database written in 9 min. Hold (-0.33 ps at FF) and the
       292 slew misses stay, since swaps do not reach them.

2 Outcome
=========

Setup after routing is repaired by swaps between threshold-voltage flavors,
which keep each cell's footprint and pins, so the routing stands and no
detailed route is needed. Repair with new cells (slew buffers, hold buffers,
upsizing) needs an incremental detailed route, and on this block that route
did not stay incremental. Its first iteration covered the whole block and
grew past the memory that a second run on the machine leaves. The stage
therefore makes swaps only. Slew, capacitance and hold misses after routing
must be avoided before routing, by the fitted layer parasitics and the
margins of the global-route repair (run r10).

The cause of the full first iteration was not found. Trial 1 and trial 5
differed in the number of changed cells (5,000 and 3,423) but grew alike, so
the count alone does not explain it. This stays open, and the settings
``ROUTE_HOLD_MARGIN``, ``ROUTE_SLEW_MARGIN`` and ``ROUTE_CAP_MARGIN`` in
``flow/backend.mk`` are not read by the stage as committed.
