======================================
Run r08: frozen RTL to GDS and sign-off
======================================

The frozen RTL (commit 0fa7a9e) went through the whole flow at commit 0abd037,
in flow variant ``base`` of its own build folder: synthesis, the floorplan with
the macro pins on the M4 tracks, power grid, scan swap and stitch, placement,
the clock tree stage of run r06, global routing with repair, detailed routing,
fill and GDS, through the Makefile's stage targets in a worktree of its own.
The synthesis of commit 0fa7a9e was kept, because the only change to its
inputs since then was the frozen outline in the flow settings, which
synthesis does not read. Placement and the tree ran at 4 threads, global
routing at 6 and detailed routing at 8.

.. code-block:: text

   90879 1.38E+04 cells                                  (synthesis)
   floorplan: die 359.640 x 79.920 um, core 357.480 x 77.760 um
   scan: 8 chains, lengths 1201 1201 1201 1201 1201 1201 1201 1200
   Design area 15021 um^2 54% utilization.               (detailed placement)
   wns max -5.88
   tns max -72.95
   [INFO RSZ-0032] Inserted 3326 hold buffers.           (after the tree)
   worst slack max 2.83
   worst slack min 14.58
   Total          3800476       1285535   33.83%   0 /  0 /  0   (global route)
   final | 4 | 64 | 14 | 0 | 0 | +0.0% | 0.039 | ...     (setup, 815 endpoints)
   [INFO RSZ-0032] Inserted 268 hold buffers.

The RTL changes of commit 0fa7a9e took the placed WNS from -13.1 ps (run r05)
to -5.9 ps and the TNS from -1.30 to -0.07 ns. The clock report with
global-route parasitics:

.. code-block:: text

   mode     corner insertion ps   skew ps  sinks  verdict
   full     slow          332.2      42.6   9540  PASS
   full     fast          198.1      32.4   9540  PASS
   reduced  slow          328.6      42.6   9540  PASS
   reduced  fast          196.3      32.4   9540  PASS

Detailed routing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38851.     (iteration 0, 27 min)
   [INFO DRT-0199]   Number of violations = 8083.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 6820.      (iteration 2, 34 min)

Most of the remaining markers after iteration 2 were end-of-line keep-outs on
M2 (2,154) and spacing on M3 (876), in the dense cell rows.

Detailed routing went on to the end of its 64 iterations and took 2 h 43 min at
8 threads (peak 31.6 GB). It left 6 markers, all of one kind on one net:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 256.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 6.         (iteration 64)
   violation type: Rect Only
     srcs: net:clock_trunk_half_1_net
     bbox = (211.4880, 45.7430) - (211.5120, 45.7760) on Layer M5

The trunk's rule of double width made wide M5 jogs under vias, which the kit's
rectangle-only rule on M5 forbids. The trunk now takes double spacing only
(commit e8e614c). A metal-only repair of the three trunk nets on the routed
database (``flow/eco.tcl``) was started beside the sign-off run and was ended
by the kernel's memory limit during pin access, so it has not been judged.

The project's own checks on the final netlist and database (``make
scan_shift four_state clock_switch_netlist clock_report utilization
slvt_share``) gave:

.. code-block:: text

   mode     corner insertion ps   skew ps  sinks  verdict     (SPEF from the views)
   full     slow          325.9      48.5   9540  PASS
   full     fast          202.1      39.0   9540  PASS
   reduced  slow          323.5      48.5   9540  PASS
   reduced  fast          200.9      39.0   9540  PASS
   floorplan utilization 52.90%, target 53% +- 1.0
   final utilization 55.30%, for information
   SLVT share 13.85%, limit 35%                               (96,914 cells)
   chains 0 to 7: 1201 x 7 and 1200 shifted, parity as traced  scan shift: PASS
   full 1036 checks, reduced 939 checks, 0 unknown             four-state: PASS
   9015 sched_clk edges, minimum high phase 625 ps, minimum low phase 625 ps

Each script passed. The insertion is the midpoint of early and late arrival
from the mux inputs, so it carries no OCV derate. With the late derate of 5%
the slow figure would be about 16 ps higher.

The whole sign-off run (``signoff run signoff/csched.toml --record`` at commit
0e81952, every
mode at the slow, typical and fast corners on the one routed layout, 12 cores,
40 minutes) ended in SIGNOFF FAIL. Thirteen checks failed only because their
pending rows were still those of the last session, which said the layout did
not exist: placement, macros, grid, antenna, power, ir, lvs, corners,
parasitics, sdc, constrained, exceptions and record passed in substance, and
those rows are removed. Five checks stay open with their figures in
``signoff/pending``:

.. code-block:: text

   OPEN  routing      6 markers Rect_Only on M5, clock_trunk_half_1_net
   OPEN  drc          13 markers in M4.W.3, M5.AUX.3, M5.W.3, M7.W.3 near y = 45 um
   OPEN  electrical   292 pins over 0.32 ns slew, worst 0.449 ns; 1 pin 23.75 fF of 23.04
   OPEN  slack        setup/full/SS -0.087 ns on 624 endpoints; hold/full/FF -0.0003 ns;
                      hold/shift/SS -0.225 ns; output_hold/shift/SS -0.157 ns
   OPEN  clocks       clk_full and clk_reduced drive 2 and 7 registers with no tree;
                      sched_clk pin slew 98 ps at TT (at most 60), 168 of 9621 pins

The causes, as read from the reports:

* Routing and DRC: all 19 markers lie on the double-width trunk (fixed in the
  flow, commit e8e614c).
* Slew and setup: the flow repairs slew, capacitance and timing at global
  route only. Detailed routing added load, and the worst setup path runs from
  the CSR block's ``mask_tree`` select through an INVx1 at 0.30 ns slew and an
  AO21x1 at 0.38 ns into ``gathered_value``. A repair after detailed routing is
  the next step.
* Hold in mode shift: the APB request crossing (``bridge_request`` into the
  CSR request synchronizer) and the ``apb_prdata`` outputs are timed on
  ``scan_clk`` at both ends in shift mode, where the ``pclk`` and
  ``sched_clk`` trees differ by about 0.2 ns. The flow's SDC times the
  crossing as a crossing, so hold repair never saw these paths.
* Clocks: the leaf clusters of 40 sinks within 80 um, chosen for insertion
  delay in run r06, give 98 ps of clock slew at TT. The mux's own flops on the
  source clocks have no buffer before them.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (no fill or tap)
     - 96,914
   * - Cell area
     - 11,880 um2
   * - Utilization (cells, taps and macros)
     - 55.3%
   * - Signal wire length
     - 757,417 um, 1,169,558 vias
   * - Setup slack, full / reduced / shift at SS
     - -0.087 / +0.401 / +0.413 ns
   * - Hold slack, full / reduced / shift, worst corner
     - -0.0003 / -0.0003 / -0.225 ns
   * - Power at the workload, TT (estimate, macro models)
     - 91.7 mW, of it 68.6 mW in the macros
   * - Static IR drop (estimate)
     - 0.80% (5.6 mV)

The power and IR figures rest on the macros' typical-only models and are
estimates.
