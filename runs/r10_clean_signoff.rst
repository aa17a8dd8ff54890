==============================================
Run r10: clean checkout to GDS and sign-off
==============================================

Run r10 is the first ``make signoff`` of the frozen RTL from a clean checkout
with an empty build folder. The checkout was cloned at commit ecf7aab and
brought forward with ``git pull`` between stages, because the flow changes of
this run were written while its first stages ran. Each stage reran only where
the content of its inputs had changed, and the stages from the clock tree on
ran with the settings of commit c530eb4 and later, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Stages
     - Commit
     - Note
   * - synth
     - ecf7aab
     - 
   * - floorplan, global_place, place
     - 59dbc86
     - ran again once the flow SDC gained the shift clocking
   * - tree, cts, grt, route
     - 317a9cf
     - fitted layer parasitics, SLVT tree, APB delay chain, leaf upsizing
   * - repair
     - d58bbea
     - the routed database written from a fresh load (section 4)
   * - finish, views, sign-off
     - 05297e6
     - second sign-off run, r10b

1 Clock tree
============

Tree buffers whose sinks saw more than 55 ps at SS were upsized in three passes
(7, 2 and 2 buffers), and each source clock got one buffer in front of the mux's
own flops. The APB delay chain closed the gap of mean scan_clk arrival between
the bridge registers and the rest:

.. code-block:: text

   cts: clk_full reaches 2 mux flops through clk_full_local
   cts: clk_reduced reaches 7 mux flops through clk_reduced_local
   cts: apb chain of 0, scan_clk means 191.0 ps (APB) and 410.4 ps (others)
   cts: apb chain of 11, scan_clk means 424.7 ps (APB) and 410.4 ps (others)

On the r08 placement the tree with LVT buffers and the trunk at double spacing
estimated 339.7 ps of insertion at SS against the 350 ps limit (315.3 ps for
run r08's double-width trunk), which decided the SLVT buffers. The clock report
of this run's tree with placement estimates:

.. code-block:: text

   mode     corner insertion ps   skew ps  sinks  verdict
   full     slow          299.6      40.9   9540  PASS
   full     fast          207.9      35.5   9540  PASS
   reduced  slow          309.9      40.9   9540  PASS
   reduced  fast          212.2      35.5   9540  PASS

2 Repair and global routing
===========================

Repair after the tree inserted 545 buffers for slew and capacitance and 3,765
hold buffers. The hold figure is above run r08's 3,326, since the flow now
times shift. Of r08's hold buffers 2,538 sat on scan links inside one region,
where they bought the 15 ps hold margin and little else (without them 61 of
2,491 SI endpoints would miss at sign-off), and 797 on port inputs, which need
them. Neither the stitch order nor the tree would remove most of them, but a
smaller hold margin on SI paths would.

Global routing with the fitted layer parasitics had no overflow, and its repair
kept the 50 ps setup margin:

.. code-block:: text

   Total          3800754       1289650           33.93%             0 /  0 /  0
   final | 0 | 156 | 12 | 0 | 1 | +0.0% | 50.383 | ...      (setup)
   [INFO RSZ-0032] Inserted 356 hold buffers.

3 Detailed routing
==================

Detailed routing converged in nine iterations, against 64 in run r08, since the
trunk no longer carries a double-width rule:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39254.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 8381.
   [INFO DRT-0199]   Number of violations = 7335.
   [INFO DRT-0199]   Number of violations = 202.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.        (iteration 8)
   Elapsed time: 1:52:16, peak memory 31.6 GB at 8 threads

The markers of iteration 0 were mostly end-of-line keep-outs (43%) and
rechecks (23%) on M2 (68%). Cell density in 10 um bins had a mean of 0.54 and a
90th percentile of 0.65, and pin density followed it (correlation 0.88), so pin
access rather than the placement density drives them. They cleared in the
first four iterations in both runs.

4 Repair after routing and the first sign-off run (r10a)
========================================================

The extracted routed layout had positive slack and no slew or capacitance miss
before any repair, so the stage made no swap:

.. code-block:: text

   route repair: routed, extracted
   worst slack max 38.99
   worst slack min 9.55
   tns max 0.00

The first whole sign-off run (r10a: repair and finish at commit c94fd4f, views
and sign-off at a4d79bc) ended in SIGNOFF FAIL
with lvs, electrical and record failed and routing, drc, slack and clocks open.
Setup in mode full at SS was +0.039 ns, the worst hold miss -84.5 ps in mode
shift at SS (``presetn`` into the APB reset synchronizer), and the clock pin
slew at TT 75.6 ps at 121 of 9,621 pins. The layout checks failed on the GDS:

.. code-block:: text

   fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS
   fail rule/V1.M2.EN.2: 19331 of 'enclosure of V1 by M2 on one side : 5nm'
   fail rule/M3.S.6: 2477 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   fail rules/Corner_Spacing/M3: 10224 in .../routing/violations.txt

The final database differed from the router's own (``5_2_route.odb``) in wire
ends, for example on net ``_068961_``, whose M3 segment ended at 35.157 um
instead of 36.789 um. The only session between the two that wrote the routed
database had extracted it first, so the repair stage now writes its swaps to a
list and a second session applies them to a fresh load of the routed database
before fill (commit d58bbea). The routing itself was kept, and finish, views and
sign-off ran again (r10b).

5 Second sign-off run (r10b)
============================

Results are in section 6 of the README and in ``signoff/pending``.
