===========================================================
Run r16: first clean run of the release 1.1 candidate
===========================================================

What was run
------------

``make signoff RUN=r16`` at commit b196de2 in a fresh clone with an empty
build folder, 8 threads, started at 20:31. Beside it ran a CI check, the
trials of ``runs/r15x_repeat_and_repair_trials.rst`` and the function checks.
The commit holds the DRR rounds (7d47112) with their tests, the flow without
the mirroring step, 30% slew and capacitance margins with the last repair at
global route, the repair after routing (3c28864), a hold margin of 20 ps, the
min Liberty models, the new timed switch criterion and the frozen check.

The flow stages, the views and ``make pictures`` finished at 23:32 (3 h 01
min to the views). The whole sign-off run of ``make signoff`` had started and
was still running when the session closed, so no SIGNOFF verdict and no own
check of the run is recorded. A partial sign-off on the same build folder
(``signoff run signoff/csched.toml --only
frozen,placement,parasitics,corners,slack,electrical,clocks -j 4``, its own
output folder) gave:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  frozen       5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed

The clocks check had not finished when the session closed.

Worst slack of the sign-off timing per mode and corner, in ns (from each
``sta.tsv``):

======== ================ ================ ================
Mode     SS setup / hold  TT setup / hold  FF setup / hold
======== ================ ================ ================
full     +0.0136 / 0.0434 +0.2332 / 0.0271 +0.3021 / 0.0118
reduced  +0.4308 / 0.0434 +0.5532 / 0.0271 +0.6221 / 0.0118
shift    +0.3915 / 0.0183 +0.4526 / 0.0271 +0.4856 / 0.0118
======== ================ ================ ================

Hold is at least 11.8 ps in every mode and corner, against 5.7 ps in run
r13, and no pin is over its slew or capacitance limit. Both rest on the hold
margin of 20 ps and its 7,243 hold buffers.

Release 1.1 against release 1.0
-------------------------------

Run r13 is release 1.0 (commit 620753d). Figures from the flow's logs unless
named otherwise.

===================================  ======================  ======================
Figure                               1.0 (run r13)           1.1 candidate (r16)
===================================  ======================  ======================
Cells at synthesis                   90,879                  93,422
Cell area at synthesis               13,792 um2              14,129 um2
Placed design area (detailed place)  15,020 um2, 54%         15,380 um2, 55%
Setup repair at placement            2,681 endpoints;        1,685 endpoints;
                                     558 resized, 17 buf.    61 resized, 8 buf.
Slew repair at the tree stage        549 buffers (20%)       1,069 buffers (30%)
Hold buffers at the tree stage       4,011 (margin 15 ps)    7,243 (margin 20 ps)
Global route, setup / hold (est.)    see r13 record          +38.27 / +16.74 ps
Global route usage, overflow         34.0%, 0                37.2%, 0
Global route step time               10 min                  20 min
Detailed route, iteration 0 markers  39,331                  45,252
Detailed route time, peak memory     58 min, 31.6 GB         78 min, 32.8 GB
Markers after detailed routing       0                       0
Extracted, flow SDC: setup / hold    +40.08 / +3.20 ps       +13.62 / +11.80 ps
Sign-off setup at SS, mode full      +0.040 ns               +0.0136 ns
Sign-off hold, worst of all          +0.0057 ns (FF)         +0.0118 ns (FF)
Electrical (slew, capacitance)       no pin over             no pin over
Repair after routing                 VT swaps for setup      none needed: no pin over
                                                             304 ps or its cap limit,
                                                             2 hold endpoints under
                                                             12 ps with no cell to slow
===================================  ======================  ======================

Judgement before routing
------------------------

The synthesis estimate of the DRR rounds had the grant loop's worst path
30 ps slower. At placement the repair found fewer failing endpoints than in
run r13 and ended at 0 ps, and at global route setup was +38.27 ps with no
overflow, so detailed routing went ahead with no RTL change. The hold margin
of 20 ps cost 7,243 hold buffers at the tree stage, 3,232 more than run r13,
which is over the budget of about 1,000; commit 721961a sets it back to
15 ps for the next runs.

Not run or not finished
-----------------------

- The whole sign-off run, ``--release``, and the project's own checks
  (scan shift, four-state, timed switch, Liberty check, clock report,
  utilization, SLVT share) on this layout; power, IR drop, insertion, skew
  and clock pin slew are therefore not given here.
- A second clean run of the release candidate. The hold margin is back to
  15 ps since commit 721961a, so the next clean runs will not give this
  layout.
- The pictures ``r16_routing.png`` and ``r16_clock_tree.png`` are of this
  layout (``make pictures``).
