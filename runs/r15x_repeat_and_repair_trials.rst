=============================================================
Run r15x: why clean runs part, and the repair margins they need
=============================================================

What was run
------------

A clean ``make signoff`` of commit 96151f5 on another machine of the same
kind gave SIGNOFF FAIL on slew and capacitance with a layout of its own (README,
section "Release 1.0"). Its build folder was not at hand, so the trials below
use runs r13, r14 and r15 of this machine (build folders of commits 620753d,
9e12a35 and 8c1a92b) and scratch folders. Each trial ran one ORFS step with
the project's scripts at the commit named, 2 to 6 threads, beside the
function checks of other work.

First stage that differs
------------------------

The SHA-256 of each result database of the three clean runs:

==========================================  ==========  ==========  ==========
Database                                    r13         r14         r15
==========================================  ==========  ==========  ==========
1_2_yosys.v                                 3df743ef36  3df743ef36  3df743ef36
2_floorplan.odb (all three steps)           fdea748743  fdea748743  fdea748743
3_1_place_gp.odb                            df5e0a95c3  df5e0a95c3  df5e0a95c3
3_2_place_scan.odb                          d127250e07  d127250e07  d127250e07
3_3_place_dp.odb                            53fc205302  8524afe418  b3bbcf86f9
4_1_cts_tree.odb to 6_final.odb             equal       equal       equal
==========================================  ==========  ==========  ==========

From the same input, the placement step gave three results, and the instance
dumps differ only in the orientation of one or two cells (``_103393_``,
``_134093_``, ``group[7].u_port_group.mask[39]``), which ``optimize_mirroring``
sets. Here the clock tree step put them back; in runs r11 and r12 it did not,
and those layouts parted from the tree on. The placement step of commit
7325a7a leaves the mirroring out. Two runs of it from run r15's
``3_2_place_scan.odb`` gave byte-equal databases (cf8809a18424). Mirroring
had flipped 35,208 cells.

Whether the other machine also differed earlier (global placement, with
another CPU's floating-point paths in the math library) cannot be told
without its folder. The machines are of the same kind, and on this one every
stage before detailed placement repeated in all three runs.

Slew after extraction against the estimate
------------------------------------------

Run r15's final netlist was timed twice at SS with the flow SDC: with
global-route parasitics from ``5_1_grt.odb`` and with the extraction of the
routed database. For each pin over 100 ps, the ratio of extracted to
estimated slew:

==========================  ======  ===========  ==========
Estimated slew at least     Pins    Worst ratio  99th pct.
==========================  ======  ===========  ==========
120 ps                      34,737  1.849        1.235
150 ps                      18,284  1.606        1.217
180 ps                      8,641   1.397        1.175
200 ps                      4,764   1.266        1.177
240 ps                      1,015   1.254        1.089
==========================  ======  ===========  ==========

The worst extracted pins were 308.7 ps (``_120363_/A2``, estimated 246.2 ps)
and 304.0 ps (``read_mask[5]`` output, 243.8 ps). With a 20% margin the repair
leaves pins up to 256 ps, which the failing run's 328.8 ps shows to be too
little (1.28 times). Pins estimated above 256 ps also remained (``_120428_/B``,
265 ps): the stock global route step repairs setup and hold after its slew
repair, and those cells keep no margin.

Trials of the fixes
-------------------

==============================================================  ==============================================================
Trial                                                           Result
==============================================================  ==============================================================
Global route of r15's tree with 30% margins and the new last    first repair 657 buffers, 56 resized (384 slew, 13 capacitance
repair (flow/grt_repair.tcl)                                    pins); after setup and hold repair 18 pins over the margin
                                                                again, which the last repair fixed with 20 buffers; then
                                                                +45.37 ps setup, +10.95 ps hold (estimate), 18 min
Hold margin 25 ps at the tree stage, r15's placement            5,709 hold buffers inserted and still rising when stopped,
                                                                against 4,011 at 15 ps
Repair after routing on r15's routed database, limits as set    1 driver over 304 ps, fixed by SLVT; 45 hold endpoints under
                                                                12 ps, 12 swaps to slower flavors, worst hold 3.20 to 7.73 ps
                                                                (flow SDC), setup +40.08 ps unchanged
Same, with slower flavors of flops allowed                      setup -1,021.64 ps (RVT scan flops), so flops are left out
Same, slew limit lowered to 280 ps                              4 drivers swapped to SLVT, none left
Same, slew limit 270 ps and 250 ps                              the stage stops: a scan-enable buffer already at BUFx24 SLVT
                                                                stays over the limit
Fill step with three flops sized up (SDFHx1 to SDFHx2)          3 cells resized, 11 nets routed again; the detailed route
                                                                went over the whole block once more and ended with no
                                                                violation after 40 min at 4 threads, 32.6 GB peak
==============================================================  ==============================================================

What went into the flow
-----------------------

Commit 3c28864 sets the slew and capacitance margins to 30% before routing,
so that the slowest repaired pin (224 ps) stays under 320 ps at a ratio of
1.40, adds the last margin repair at global route, raises the hold margin from
15 to 20 ps, and repairs on the extracted database after routing: a faster
flavor of the driver for slew over 304 ps or capacitance over its limit, else
a larger drive with an incremental route, and slower flavors of data cells
for hold under 12 ps. Run r16 is the first clean run with all of it.

Not checked: the other machine's run, and capacitance margins after routing
(the capacitance limit is the Liberty pin's, read without a margin there).
