Run r12: clean checkout, stopped at the clock tree
==================================================

What was run
------------

``make signoff RUN=r12`` at commit 4863bb4 in a fresh clone with an empty
build folder, 8 threads, the same commands as run r11. Stopped by hand during
the post-tree repair of the cts stage, 25 minutes in.

What it showed
--------------

Synthesis, floorplan, global placement and the scan stitch gave databases
equal byte for byte to run r11's (1_2_yosys.v, 2_floorplan.odb,
3_1_place_gp.odb, 3_2_place_scan.odb). Detailed placement did not: the
instance locations of 3_place.odb are the same, but two cells near the north
edge at x = 316 um are mirrored differently::

   run r12  _134093_  INVx1_ASAP7_75t_R  316818 71280  MY
   run r11  _134093_  INVx1_ASAP7_75t_R  316818 71280  R0
   run r12  group[7].u_port_group.mask[39]$_SDFFE_PP0P_  SDFHx1  315846 71550  MX
   run r11  group[7].u_port_group.mask[39]$_SDFFE_PP0P_  SDFHx1  315846 71550  R180

Legalization gave the same HPWL in both runs; the mirroring step after it
(``optimize_mirroring`` in ``flow/place.tcl``) reads ``HPWL after
592280.1 u`` against 592280.2 u in run r11, so that step does not repeat
exactly. Whether the flow repeats without it was not tried. From there the runs part: the clock tree legalizer
moved cells by 27.4 um in total against 29.3 um, the tree's target latency
was -28.47 ps against -27.17 ps, and the post-tree setup repair started from
1,784 violating endpoints against 1,773.

Cause and fix
-------------

The layout of a clean run is not exactly the one of the run before it, even
at the same commit and thread count. The wire edit of run r11b
(``flow/route_eco.txt``) is written for r11's routed layout, and
``flow/route_eco.tcl`` stopped the repair stage when an old statement was
not found, so run r12 would have ended at the repair stage without a GDS or a
sign-off run. Commit 620753d leaves a net's edits out when none of their old
statements is found (logged, and written to ``5_3_eco_status.txt``), still
stops when only some are, and leaves the judgement of the layout to the
sign-off run's rule check. Run r13 is the clean run with that commit.
