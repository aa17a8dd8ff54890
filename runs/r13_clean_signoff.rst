=====================================================
Run r13: clean checkout to SIGNOFF PASS at one commit
=====================================================

Run r13 is ``make signoff RUN=r13`` at commit 620753d from a fresh clone with
an empty build folder, every stage at that commit and at 8 threads
(``NUM_CORES=8``), started at the beginning of a session with nothing else
large beside it. Nothing was reused from an earlier run and the checkout was
not moved while it ran. Against run r11 (commit 7e8b54f), the stage inputs
differ only in ``flow/route_eco.tcl`` and ``flow/route_eco.txt`` of the
repair stage. Run r12 (``runs/r12_clean_stopped.rst``) showed that a clean
rebuild gives another layout than r11, and commit 620753d lets the wire edits
of r11's layout stand aside on any other layout.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Stage
     - Time
     - Note
   * - synth
     - 4 min
     - 90,867 cells, netlist equal to run r11's
   * - floorplan, global_place, place
     - 10 min
     - 
   * - tree, cts
     - 21 min
     - 4,011 hold buffers after the tree
   * - grt
     - 10 min
     - no overflow
   * - route
     - 58 min
     - 0 markers at iteration 7, peak 31.6 GB
   * - repair, finish
     - 10 min
     - no swap needed; r11's wire edits left out
   * - views
     - 14 min
     - 
   * - sign-off run
     - 21 min
     - SIGNOFF PASS
   * - own checks
     - 23 min
     - all pass but the timed rate switch (listed)

Times are from the stage logs and the result files; the whole ``make signoff``
took 2 h 51 min (01:10 to 04:01).

1 Tree, repair and routing
==========================

.. code-block:: text

   cts: pass 0 upsized 6 leaf buffers
   cts: apb chain of 11, scan_clk means 427.0 ps (APB) and 419.1 ps (others)
   [INFO RSZ-0038] Inserted 549 buffers in 269 nets.          (after the tree)
   [INFO RSZ-0040] Inserted 35 buffers.
   [INFO RSZ-0032] Inserted 4011 hold buffers.
   Total          3800758       1293482           34.03%             0 /  0 /  0
   final | 0 | 151 | 18 | 0 | 1 | +0.0% | 50.054 | ...        (global route, setup)
   [INFO RSZ-0032] Inserted 179 hold buffers.
   [INFO DRT-0199]   Number of violations = 39331.            (iteration 0)
   [INFO DRT-0199]   Number of violations = 8197.
   [INFO DRT-0199]   Number of violations = 7634.
   [INFO DRT-0199]   Number of violations = 272.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.                (iteration 7)
   Elapsed time: 57:44.86, peak memory 31.6 GB at 8 threads
   route repair: routed, extracted
   worst slack max 40.08
   worst slack min 3.20
   route repair: 0 threshold-voltage swaps applied
   route eco: _081080_: none of 5 old statements found, so this routed layout
     is not the one the edits were written for; edits left out

2 Sign-off run
==============

.. code-block:: text

   PASS  slack        54 of 54 items passed, 372 s
   PASS  clocks       21 of 21 items passed, 1105 s
   PASS  routing      6 of 6 items passed, 1025 s
   PASS  drc          3 of 3 items passed, 1179 s
   PASS  ir           2 of 2 items passed, 1086 s
   SIGNOFF PASS csched: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures from the run's report:

- setup +0.040 ns at SS in mode full
  (``u_tracker.completion_tag[0][2]`` to ``u_tracker.tag_bank[3].u_state.completed[228]``);
  reduced +0.428 ns, shift +0.385 ns;
- hold +0.0057 ns, worst of all modes and corners, at FF
  (``u_tracker.write_entry[23]``); shift at SS +0.0067 ns (``apb_paddr[6]``);
- clock pin slew at TT 48.1 ps, no pin of 9,621 over 60 ps; port skew of
  sched_clk 14.9 ps at SS against 62.5 ps;
- rule check 0 violations, 0 shorts, 0 opens; the deck's 258 rules clean;
- static IR drop 0.80% on VSS and 0.74% on VDD (estimate on the macro models);
- power 92.8 mW at TT in mode full on the workload, 68.6 mW of it in the
  macros (estimate);
- 98,372 placed cells, 12,062 um2 of cell area, 55.96% routed utilization.

Lock is not applicable because the clone has no lock folder beside it;
``signoff lock`` in the main checkout at the same content of
``signoff/csched.limits.toml`` gave LOCK PASS. Record is not applicable because this run
wrote ``runs/signoff.csv``.

3 Own checks
============

From the same ``make signoff`` (the target exits non-zero because of the
timed switch):

.. code-block:: text

   scan shift: PASS                 (8 chains, 1,201 and 1,200 flops, 1,457 scan_clk cycles)
   four-state: PASS
   clock switch netlist: PASS       (zero delay, 9,015 edges, minimum high and low phase 625 ps)
   clock switch SDF: FAIL           (runs/r13_clock_switch_sdf.txt: low phases 609 to 622 ps)
   liberty check PASS               (six models, every arc within 0.01 ps)
   clock report PASS                (insertion 278.6 / 179.3 ps full, 272.9 / 176.5 ps reduced; skew 28.0 / 24.9 ps)
   utilization PASS                 (52.90% at the floorplan, 55.96% routed)
   slvt share PASS                  (14.76% of 98,372 cells)

The release run, ``signoff run signoff/csched.toml --release`` on the same
checkout and build folder with its own output folder, right after:

.. code-block:: text

   SIGNOFF PASS csched: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

4 Against run r11b
==================

Run r13 is another layout than r11b (different tree, hold buffers and
routing), with nearly the same figures: setup +0.040 against +0.051 ns, hold
+0.0057 against +0.0065 ns, clock pin slew 48.1 against 52.0 ps, skew 28.0
against 29.7 ps at SS, and the same shortest full-rate low phase (609 ps at
SS). Its router left no marker for the sign-off rule check to find, so it
needed no wire edit.

The pictures ``r13_routing.png`` and ``r13_clock_tree.png`` show run r13's
final database (``make route_pictures``).
