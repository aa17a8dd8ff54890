======================================================
Run r15: a clean run at the picture change repeats r13
======================================================

What was run
------------

``make signoff RUN=r15`` at commit 8c1a92b in a fresh clone with an empty
build folder, 8 threads (``NUM_CORES=8``), from 08:30 to 11:27 (2 h 57 min).
Beside it ran only the function checks of the bench change of commit
b7d739e (4 threads, before detailed routing). Commit 9ee7558 moved the
placement and final-layout pictures out of the place and finish stages into
``make pictures``, so the Makefile lines of those stages changed and every
stage from placement on was rebuilt. No clean run had gone through that
Makefile before.

What it showed
--------------

Each result file compared byte for byte with run r13's (commit 620753d):

===================================================  ==========================================
File                                                 Against run r13
===================================================  ==========================================
1_2_yosys.v, 2_floorplan.odb, 3_1_place_gp.odb       equal
3_3_place_dp.odb, 3_place.odb                        two cells mirrored differently (below)
4_1_cts_tree.odb                                     equal
5_2_route.odb, 5_3_fillcell.odb                      equal
6_final.odb, 6_final.v                               equal
runs/signoff.csv (``--record``)                      equal
clock_report.rpt                                     equal
clock_switch_sdf.txt                                 equal but for the simulators' run times
===================================================  ==========================================

The differences after detailed placement::

   run r15  _134093_                                 INVx1_ASAP7_75t_R   316818 71280  R0
   run r13  _134093_                                 INVx1_ASAP7_75t_R   316818 71280  MY
   run r15  group[7].u_port_group.mask[39]$_SDFFE_PP0P_  SDFHx1_ASAP7_75t_L  315846 71550  R180
   run r13  group[7].u_port_group.mask[39]$_SDFFE_PP0P_  SDFHx1_ASAP7_75t_L  315846 71550  MX

These are other cells than the one of run r14 (``_103393_``), and again the
tree stage's database equals run r13's. The detailed router took the same
course as in runs r13 and r14 (39,331 markers at iteration 0 and none at
iteration 7).

Verdict and own checks
----------------------

The sign-off tool's last line::

   SIGNOFF PASS csched: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(``lock`` is not applicable in a clone outside the project's working folder;
``signoff lock`` in the working checkout gives LOCK PASS.) The project's own
checks gave run r13's results. Scan shift, four-state, zero-delay clock
switch, Liberty check, clock report, utilization (52.90% / 55.96%) and SLVT
share (14.76%) pass. The timed clock switch fails on the 625 ps phase limit
only::

   slow: mux output: 2414 phases under 625 ps, shortest high 629 ps, shortest low 621 ps
   slow: group[7].u_port_group.average[0]$_SDFFE_PP0P_/CLK: 2414 phases under 625 ps, shortest high 641 ps, shortest low 609 ps
   fast: mux output: 2174 phases under 625 ps, shortest high 628 ps, shortest low 622 ps
   phase limit 625 ps, timing-check violations 0, annotation warnings 0, state equal, run time 294 s

``make signoff`` therefore exits 1, as in runs r13 and r14 (listed miss
``switch_phase``).

Decision
--------

The Makefile of commit 9ee7558 builds run r13's layout, so the README's
figures hold for the current checkout. Release 1.0 stays at 620753d
(run r13). The mirroring step after detailed placement again did not repeat
exactly, and the tree stage again removed the difference, so three clean
runs have now given one final database.
