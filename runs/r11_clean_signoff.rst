=====================================================
Run r11: clean checkout to sign-off at one commit
=====================================================

Run r11 is ``make signoff RUN=r11`` at commit 7e8b54f from a fresh clone with
an empty build folder, every stage at that commit and at 8 threads
(``NUM_CORES=8``). It carries the two fixes that run r10 left open: the
shift-mode hold of the reset inputs given to the flow (commit 8d6bdf8) and the
leaf clusters and leaf wire estimate for the clock pin slew (commit f4690f3).
An earlier start of the same commit on another machine was ended by a machine
restart during global routing. Its tree and repair lines up to there were
the same as the ones below.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Stage
     - Time
     - Note
   * - synth
     - 7 min
     - 90,867 cells
   * - floorplan, global_place, place
     - 10 min
     - 
   * - tree, cts
     - 22 min
     - section 1 and 3
   * - grt
     - 10 min
     - no overflow
   * - route
     - 58 min
     - 0 markers at iteration 7, peak 31.6 GB
   * - repair, finish
     - 10 min
     - no swap needed
   * - views
     - 15 min
     - stopped once, see section 4
   * - sign-off run
     - 24 min
     - SIGNOFF FAIL, routing only
   * - own checks
     - 22 min
     - section 5

Detailed routing took 58 min against 1 h 52 min in run r10, with similar
marker counts (38,335 at iteration 0 against 39,254). The cause of the shorter time was
not measured.

1 Clock pin slew (third attempt)
================================

Run r08 built leaf clusters of up to 40 sinks with no leaf sizing: 98 ps at TT
at 168 pins. Run r10 upsized leaf buffers to 55 ps at SS on the placement
estimate: 75.6 ps at 121 pins. On r10's routed tree the misses sat on five
leaf nets of 40 and 41 sinks, where the driver's own output slew was 38 ps and
the far sinks saw up to 76 ps, so the wire made the slew. The leaf nets run on
M2 (43% of their length), M3 (54%) and M4 (3%), about twice the resistance per
um of the M5 figure that the tree estimate used.

This run builds clusters of at most 25 sinks and sizes leaf drivers to 40 ps at
SS on a leaf estimate with the M2/M3/M4 mix. On r10's placement the worst leaf
estimate went from 62.6 to 44.2 ps. The tree stage:

.. code-block:: text

   cts: pass 0 upsized 6 leaf buffers
   cts: pass 1 upsized 0 leaf buffers
   cts: apb chain of 0, scan_clk means 192.2 ps (APB) and 415.3 ps (others)
   cts: apb chain of 11, scan_clk means 425.9 ps (APB) and 415.3 ps (others)

On the routed layout, with the flow's extraction and the TT models, the worst
clock pin slew is 52.0 ps (``group[7].u_port_group.sample_depth[5]``), with no
pin over 60 ps. The sign-off run's clocks check passed all 21 items.

2 Shift-mode reset hold (third attempt)
=======================================

Run r08 missed hold in shift by 225 ps (``bridge_request``) and 157 ps
(``apb_prdata``), since the flow SDC had no shift clocking. Run r10 gave the
flow scan_clk through the test muxes and the APB delay chain, which closed
both, but ``presetn`` into the APB reset synchronizer missed by 84.5 ps at SS,
because the flow SDC gave the reset inputs no hold constraint in shift. This
run's flow SDC times the hold side of ``rst_n`` and ``presetn`` against
scan_clk. The repair stage read on the extracted layout:

.. code-block:: text

   route repair: routed, extracted
   worst slack max 50.74
   worst slack min 6.54
   tns max 0.00

The sign-off run's slack check passed all 54 items: setup +0.051 ns at SS in
mode full, hold +0.0065 ns (worst of all modes and corners), and the
asynchronous inputs in shift +0.022 ns of hold.

3 Repair and routing
====================

.. code-block:: text

   [INFO RSZ-0038] Inserted 549 buffers in 269 nets.         (after the tree)
   [INFO RSZ-0040] Inserted 33 buffers.
   [INFO RSZ-0032] Inserted 4004 hold buffers.
   Total          3800753       1293250           34.03%             0 /  0 /  0
   final | 0 | 262 | 11 | 0 | 0 | +0.0% | 50.496 | ...       (global route, setup)
   [INFO RSZ-0032] Inserted 143 hold buffers.
   [INFO DRT-0199]   Number of violations = 38335.            (iteration 0)
   [INFO DRT-0199]   Number of violations = 8493.
   [INFO DRT-0199]   Number of violations = 7253.
   [INFO DRT-0199]   Number of violations = 307.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.                (iteration 7)
   Elapsed time: 57:39, peak memory 31.6 GB at 8 threads

The hold buffers after the tree rose from r10's 3,765 to 4,004, since the
flow now also holds the reset inputs in shift.

4 Views stopped once
====================

The checkout was moved from 7e8b54f to 8b63821 (the pending list only) while
the views ran, so that the sign-off run would read the pending list without
the two rows that this run closes. The hand-off manifest then found SDC files
of two commits and stopped the stage:

.. code-block:: text

   FAIL the SDC files name different runs or commits: [('unrecorded', '7e8b54f', False), ('unrecorded', '8b63821', False)]

``make signoff RUN=r11`` then wrote the views again at 8b63821, naming the run,
and went on to the sign-off run. No stage before the views ran again.

5 Sign-off run and own checks
=============================

The sign-off run ended in SIGNOFF FAIL with one check failed, routing, and 26
passed (lvs, drc, electrical, slack, clocks and the rest):

.. code-block:: text

   FAIL  routing      5 of 8 items passed
   rules/Lef58EolKeepOut/M4: 3 ... _081080_ and _081180_ at 283.856 9.120 um, ...
   rules/Lef58SpacingEndOfLine/M4: 1 ... _081080_ and _081180_ at 283.856 9.132 um
   rules/Metal_Spacing/M4: 1 ... _081080_ and _081180_ at 283.856 9.132 um
   SIGNOFF FAIL csched (not signed off): 26 passed; failed: routing

The five markers are one place: a min-area patch of ``_081180_`` on the M4
track y = 9.132 um ends at 283.850 um, and the via landing of ``_081080_`` on
the same track starts at 283.861 um, 11 nm away against 40 nm end to end. The
router's last iteration counted no marker; its own rule check
(``drt::check_drc``) on the routed database finds the same five, so they were
there when routing ended. Run r11b fixes them (section 6).

The project's own checks on this layout, from the same ``make signoff``:

.. code-block:: text

   scan shift: PASS                 (8 chains, 1,201 and 1,200 flops)
   four-state: PASS
   clock switch netlist (zero delay): minimum high phase 625 ps, minimum low phase 625 ps
   clock switch SDF: FAIL           (full-rate low phases 609 to 623 ps, see pending switch_phase)

6 Run r11b: wire edits on the routed database
=============================================

Moving the patch of ``_081180_`` was tried first, with the router's rule check
in a box around the place after each try (box 283.3 to 284.5 um by 8.7 to
9.6 um, the routed database of r11):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Edit
     - Markers in the box
   * - none
     - 5 (the sign-off five)
   * - patch moved left of the via
     - 1, corner spacing to ``_019620_`` on the track above
   * - patch ending at 283.813, 283.817 or 283.821 um
     - 2 to 4, corner spacing to ``_001050_`` and ``_019620_``
   * - ``_081180_`` up on M3 to the track above
     - 1, short to ``_081979_`` on M3
   * - ``_081080_`` drops to M4 on the next M5 track (x = 283.932 um), or
       the one after (283.980 um)
     - 0

The first 0 was taken: ``_081080_`` runs on M4 at y = 9.324 um 48 nm further
east, drops there, and comes back on M4 at y = 9.132 um 48 nm shorter, which
leaves 59 nm to the patch. The wire length does not change.
``flow/route_eco.txt`` holds the five replaced routing statements, and
``flow/route_eco.tcl`` applies them in the repair stage on the fresh load of
the routed database before fill. An edit whose old statement is not found
exactly once stops the stage (seen with one coordinate changed), and so do
markers left in the box (seen with an edit that changes nothing: 5 markers).

Run r11b is ``make signoff RUN=r11b`` at commit 51d5180 in a clone with a copy
of r11's build folder. Stages synth to route had unchanged inputs and did not
run; repair, finish, views, the sign-off run and the own checks ran:

.. code-block:: text

   route repair: 0 threshold-voltage swaps applied
   route eco: _081080_, 5 statements replaced
   route eco: 0 markers around _081080_

The sign-off run of r11b:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 934 s
   PASS  drc          3 of 3 items passed, 1110 s
   PASS  slack        54 of 54 items passed, 387 s
   PASS  clocks       21 of 21 items passed, 997 s
   SIGNOFF PASS csched: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable because the clone has no lock folder beside it. The
lock was compared by hand with a dry run of the copy, and it was equal. Record
is not applicable because this run wrote ``runs/signoff.csv``. The port
budgets of r11b equal r11's to the last digit (``scripts/port_budgets.py`` on
both sign-off folders).

The project's own checks in the same ``make signoff``, on r11b's layout (the
make target exits non-zero because of the timed switch):

.. code-block:: text

   scan shift: PASS                 (8 chains, 1,201 and 1,200 flops, 1,457 scan_clk cycles)
   four-state: PASS                 (full 1,036 and reduced 939 checks, 0 unknown)
   clock switch netlist: PASS       (zero delay, minimum high and low phase 625 ps)
   clock switch SDF: FAIL           (runs/r11_clock_switch_sdf.txt: low phases 609 to 623 ps)
   liberty check PASS               (six models, every arc within 0.01 ps)
   clock report PASS                (insertion 278.0 / 179.9 ps full, 270.0 / 176.1 ps reduced; skew 29.7 / 26.8 ps)
   utilization PASS                 (52.90% at the floorplan, 55.94% routed)
   slvt share PASS                  (14.85% of 98,311 cells)

The pictures ``r11_routing.png`` and ``r11_clock_tree.png`` show run r11's
final database (``make route_pictures``). The wire edit of r11b is not
visible at that scale.

