=====================================================
Run r14: a second clean checkout repeats run r13
=====================================================

What was run
------------

``make signoff RUN=r14`` at commit 9e12a35 in a fresh clone with an empty
build folder, 8 threads (``NUM_CORES=8``), started early in a session with
only short what-if reports (two threads each) beside it before detailed
routing. It ran from 04:57 to 07:56 (2 h 59 min). Against run r13 (commit
620753d) no stage input differs: the commits between them change the run records,
the README, the documents and the pending list only.

Why
---

Run r12 showed that a clean rebuild can part from the run before it at
detailed placement (two cells mirrored differently) and give another layout
from the clock tree on. Whether a rebuild repeats decides whether the
signed-off layout can be rebuilt from committed files, and whether a wire
edit written for one layout serves the next.

What it showed
--------------

Each result file compared byte for byte with run r13's:

===================================================  ==========================================
File                                                 Against run r13
===================================================  ==========================================
1_2_yosys.v, 1_synth.odb                             equal
2_floorplan.odb, 3_1_place_gp.odb, 3_2_place_scan    equal
3_3_place_dp.odb, 3_place.odb                        one cell mirrored differently (below)
4_1_cts_tree.odb, 4_cts.odb                          equal
5_1_grt.odb, 5_2_route.odb                           equal
5_3_swaps.txt, 5_3_eco_status.txt, 5_3_fillcell.odb  equal
6_final.odb, 6_final.v                               equal
6_final.spef                                         equal but for its ``*DATE`` line
runs/signoff.csv (``--record``)                      equal
clock_report.rpt                                     equal
clock_switch_sdf.txt                                 equal but for the simulators' run times
===================================================  ==========================================

The one difference after detailed placement::

   run r14  _103393_  NAND2x1_ASAP7_75t_R  159408 41040  R0
   run r13  _103393_  NAND2x1_ASAP7_75t_R  159408 41040  MY

In both runs the tree stage's database has this cell in R0, and from there on
the databases are equal. The detailed router took the same course
(39,331 markers at iteration 0, 8,197, 7,634, 272, 23, 4, 4, and 0 at
iteration 7). The mirroring step after detailed placement
(``optimize_mirroring`` in ``flow/place.tcl``) does not repeat exactly in
either run pair; in run r12 the two cells it flipped differently kept their
orientation into the tree stage, here the one cell did not. Whether the flow
repeats without the mirroring step was not tried.

Verdict and own checks
----------------------

The sign-off tool's last line::

   SIGNOFF PASS csched: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(``lock`` is not applicable in a clone outside the project's working folder;
``signoff lock`` in the working checkout gives LOCK PASS.) The project's own
checks gave the same results as in run r13: scan shift, four-state, zero-delay
clock switch, Liberty check, clock report, utilization and SLVT share pass;
the timed clock switch fails on the 625 ps phase limit only, with the same
phase table (mux output 621 ps low at SS and 622 ps at FF, leaf pins 609 to
618 ps), no timing-check violation and state kept (listed miss
``switch_phase``). ``make signoff`` therefore exits 1, as in run r13.

Decision
--------

The figures of run r13 stand for commit 9e12a35 as well: two clean runs give
the same final database. Release 1.0 stays at 620753d (run r13), whose
``signoff run --release`` verdict is recorded in run r13's record. A wire
edit written for run r13's layout would apply to this one too; none is
needed, since both routed with no marker.
