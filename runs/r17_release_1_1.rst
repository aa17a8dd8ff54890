=======================================================
Run r17: release 1.1, clean to routing, SIGNOFF PASS
=======================================================

What was run
------------

``make signoff RUN=r17`` at commit 1da2730 in a fresh clone with an empty
build folder, 8 threads, started at 23:53. Run r18 ran the same commit beside
it (``runs/r18_release_1_1_repeat.rst``). The stages up to detailed routing
ended at 02:07, and the repair stage then stopped with an error:

.. code-block:: text

   route repair: 6 hold swaps to slower flavors
   route repair: after hold swaps
   worst slack max -281.02
   worst slack min 7.21
   [ERROR FLW-0062] setup slack -281.02109640595654 after repair

The six swaps were buffers on paths with 112 to 436 ps of setup slack
(``BUFx2`` and ``BUFx16f`` from SLVT to LVT, two of them again to RVT). The
same session with the worst slack queried after each swap read +17.42 ps
throughout, so the -281 ps was the incremental timing after several swaps in
one round, not the layout. Commit 4b9f47b computes delays afresh after each
round of swaps (``sta::delays_invalid``), which gave the same six swaps,
+17.42 ps setup and +7.21 ps hold. The clone was brought to 4b9f47b and
``make signoff RUN=r17`` was started again at 02:52. Every stage up to
routing kept its stamp (inputs unchanged), and repair, finish, the views,
the sign-off run and the own checks ran on the fixed script.

The run is therefore clean from an empty build folder through detailed
routing, and the stages after it ran at commit 4b9f47b on that routed
database. No stage input differs between the two commits except
``flow/route_repair.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Stage
     - Time
     - Note
   * - synth to place
     - 14 min
     - 93,422 cells; placement byte-equal to run r16's
   * - tree, cts
     - 26 min
     - 3,790 hold buffers
   * - grt
     - 18 min
     - setup +50.35 ps, hold +12.17 ps, 36.57% usage, no overflow
   * - route
     - 76 min
     - 44,364 markers at iteration 0, 0 at the end, peak 32.5 GB
   * - repair
     - 4 min (twice)
     - FLW-62 at 1da2730; 6 hold swaps and no electrical repair at 4b9f47b
   * - finish, views
     - 21 min
     -
   * - sign-off run
     - 22 min
     - SIGNOFF PASS
   * - own checks
     - 31 min
     - all pass but ``make utilization`` (listed)

Sign-off
--------

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS csched: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The lock and record checks are not applicable in a clone outside the
project's workspace, since the clone has no lock to compare and ``--record``
writes ``runs/signoff.csv``. ``signoff lock`` passes in the workspace. No pin
is over its limits: the worst slew is 0.283 ns at SS against 0.32 ns, and the
worst capacitance is 16 fF at FF against 23.04 fF.

``signoff run signoff/csched.toml -j 8 --release`` on the same checkout and
build folder, with its own output folder, started at 04:15:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 884 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS csched: 30 passed; not applicable: lock, antenna, rebuilt, levels

The ten faults are the eight deliberate bugs in the DRR rounds and the two
layout faults (a runt from the rate switch's handshake, an early arc 10 ps
off in the shift min model at SS), which ran here for the first time.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - ``make scan_shift``, ``make four_state``, ``make clock_switch_netlist``
     - PASS
   * - ``make clock_switch_sdf``
     - PASS, no runt at SS or FF; settled full-rate duty 50.6 to 51.4% at SS
       and 50.4 to 51.0% at FF (``runs/r17_clock_switch_sdf.txt``)
   * - ``make check_liberty``
     - PASS, every arc of the 12 max and 12 min models within 0.01 ps
   * - ``make clock_report``
     - PASS (table below)
   * - ``make utilization``
     - FAIL, 54.18% at the floorplan against 52.0 to 54.0%. The outline is
       release 1.0's and may not grow, and the 1.1 netlist is 2.8% larger
       (listed as ``floorplan_utilization``)
   * - ``make slvt_share``
     - PASS, 16.95% against at most 35%

Release 1.1 against release 1.0
-------------------------------

Run r13 is release 1.0 (commit 620753d). Sign-off figures come from each run's
sign-off report, insertion and skew from ``make clock_report``, and the rest
from the flow's logs. Power and IR drop rest on the macros' typical-only
models and are estimates.

===================================  ======================  ======================
Figure                               1.0 (run r13)           1.1 (run r17)
===================================  ======================  ======================
Cells at synthesis                   90,879                  93,422
Cell area at synthesis               13,792 um2              14,129 um2
Placed cells, final                  98,372                  101,884
Cell area, final                     12,062 um2              12,561 um2
Utilization, floorplan / routed      52.90% / 55.96%         54.18% / 57.75%
Setup at SS: full, reduced, shift    +40.1, +427.8, +385.4   +17.4, +432.5, +391.5
                                     ps                      ps
Hold, full: SS, TT, FF               +33.9, +19.4, +5.7 ps   +26.2, +15.0, +7.2 ps
Hold, reduced: SS, TT, FF            +33.9, +19.4, +5.7 ps   +26.2, +15.0, +7.2 ps
Hold, shift: SS, TT, FF              +6.7, +18.2, +5.7 ps    +13.7, +15.0, +7.2 ps
sched_clk insertion, full, SS / FF   278.6 / 179.3 ps        270.6 / 176.0 ps
sched_clk insertion, reduced         272.9 / 176.5 ps        283.5 / 181.3 ps
sched_clk skew, SS / FF              28.0 / 24.9 ps          32.2 / 25.5 ps
Clock pin slew at TT                 48.1 ps                 45.3 ps
Power, workload, TT, full            92.8 mW (68.6 macros)   93.4 mW (68.6 macros)
Static IR drop, VSS / VDD            0.80% / 0.74%           0.80% / 0.74%
Hold buffers at the tree stage       4,011                   3,790
Detailed routing time, peak memory   58 min, 31.6 GB         76 min, 32.5 GB
SLVT share                           14.76%                  16.95%
===================================  ======================  ======================

Setup at SS in mode full lost 23 ps. Its worst path runs from the completion
tag register to the tracker's stray-event flag, not through the DRR rounds.
Hold improved by 1.5 ps at FF and 7 ps in shift at SS, with 221 fewer hold
buffers. The worst hold in every mode is now
``u_scheduler.u_intake.load_word_l[14]`` to the context macro's
``wdata_in[14]`` at FF, a flop driving a macro pin directly, where repair
after routing has no data cell to slow. It stays under the aim of 10 ps (see
the README's hold margin item).

``make clock_report`` on the routed and extracted layout:

.. code-block:: text

   mode     corner insertion ps   skew ps  high ps  low ps  sinks  verdict
   full     slow          270.6      32.2    638.0   607.0   9817  PASS
   full     fast          176.0      25.5    633.5   613.9   9817  PASS
   reduced  slow          283.5      32.2   1009.9   985.0   9817  PASS
   reduced  fast          181.3      25.5   1008.3   989.0   9817  PASS

Pictures
--------

``runs/r17_routing.png`` shows all routing and ``runs/r17_clock_tree.png``
the clock nets, both from ``make pictures`` on this run's final database.

Hand-off folder
---------------

``make views`` wrote ``build/flow/handoff`` at commit 4b9f47b on this run's
final database. Its manifest, written by ``scripts/handoff_manifest.py``, is
kept as ``runs/r17_handoff_MANIFEST.json`` (sizes and SHA-256 of the 23
files, the commit and the run).
