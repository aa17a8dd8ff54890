=================================================
Run r18: release 1.1 repeated, SIGNOFF PASS
=================================================

``make signoff RUN=r18`` at commit 1da2730 in a second fresh clone with an
empty build folder, 8 threads, started at 00:29 beside run r17
(``runs/r17_release_1_1.rst``). Two detailed routes do not fit in this
machine's 47 GB (32.5 GB each), so the run was stopped with SIGSTOP at the
start of its global route from 01:15 to 01:35 and at the start of its
detailed route from 01:55 to 02:08, until r17's detailed route had ended.
Its global route log (18 min of work) and detailed route log (1 h 24 min)
include these pauses.

Its repair stage stopped with the same error as r17's (FLW-62, setup
-281.02 ps after six hold swaps). The clone was brought to commit 4b9f47b and
``make signoff RUN=r18`` ran again at 03:23 from its routed database.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   SIGNOFF PASS csched: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

Its sign-off figures equal r17's (setup +0.017424 ns, hold +0.007214 ns, cell
area 12,561 um2, power 93.374 mW). Run r18 against run r17, by SHA-1 of each
result file:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Result
     - r18 against r17
   * - ``1_2_yosys.v``, ``1_synth.odb``, all floorplan, placement and clock
       tree databases (``2_*`` to ``4_cts.odb``)
     - equal
   * - ``5_1_grt.odb``
     - differs in bytes; its DEF and every net's route guides are equal
   * - ``5_2_route.odb``, ``5_3_fillcell.odb``, ``5_route.odb``,
       ``6_1_fill.odb``, ``6_final.odb``, ``6_final.v``
     - equal
   * - ``6_final.gds``
     - differs only in the dates of its library and structure records
   * - Liberty models of the hand-off folder (``csched_full_slow.lib``
       compared)
     - equal

The own checks of ``make signoff`` gave the same results as on r17: scan
shift, four-state, the zero-delay and the timed rate switch, the Liberty
check, the clock report and the SLVT share pass, and ``make utilization``
fails at 54.18% on the floorplan (listed as ``floorplan_utilization``).
