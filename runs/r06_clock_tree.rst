==========================
Run r06: first clock tree
==========================

The placed database of run r05 (the trial netlist) went through the clock tree
stage ``flow/cts.tcl`` at commit 9095991, 8 threads, flow variant ``base``. The
stage places the glitch-free mux and the test mux at the die center, builds the
M6 trunk (root, two half buffers, eight taps), lets the tree builder make the
leaf trees below the taps and then repairs setup and hold at both corners.

The first tree missed the insertion target by about 70 ps. Four trees were
built from the same placement. Their figures come from the flow's timer at SS
in mode full with placement estimates, as the latest arrival at a register or
macro clock pin less the arrival at the mux input, read with an interactive
probe before the project's clock report existed.

.. list-table:: Tree trials
   :header-rows: 1

   * - Trial
     - Change
     - Insertion (ps)
     - Tree buffers
     - Dummy loads
   * - 1
     - stock clustering, quarter buffers in the trunk, macros on leaf nets,
       test mux AO21x1 RVT
     - 390 to 415 at registers, 438 at macros
     - 1,296
     - 898
   * - 2
     - clusters of 30 sinks within 60 um, half buffers drive the taps, test
       mux AO21x2 LVT, a buffer for each macro
     - 296 to 352
     - 365
     - 136
   * - 3
     - BUFx16f trunk, tree builder's root buffer behind each tap removed
     - 306 to 360
     - 538
     - 152
   * - 4
     - clusters of 40 sinks within 80 um
     - 301 to 339
     - 271
     - 124

The causes were read from the arrivals along the tree. The test mux, mapped
to a one-drive RVT cell, took 55 ps to drive the trunk root. The quarter level
of the trunk cost 31 ps, while the wire from a half buffer to its outer tap adds
only a few ps. The stock clustering made four levels below each tap with 898
dummy loads. A macro clock pin loads 25 fF, as much as a whole leaf cluster,
so the leaf nets that carried macros were 60 ps late:

.. code-block:: text

   clknet_leaf_79_clock_tap_0_net  Pin capacitance: 53.72-55.11
     u_scheduler.u_context.bank[0].u_word_l.u_macro/rclk  25.00
     u_scheduler.u_context.bank[0].u_word_l.u_macro/wclk  25.00

Trial 4 was kept. After repair the project's clock report
(``scripts/clock_report.py``, placement estimates) reads:

.. code-block:: text

   mode     corner insertion ps   skew ps  sinks  verdict
   full     slow          329.1      51.6   9416  PASS
   full     fast          211.4      46.4   9416  PASS
   reduced  slow          338.6      51.6   9416  PASS
   reduced  fast          215.4      46.4   9416  PASS

Repair after the tree met setup with three resized cells and inserted 3,144
hold buffers, most of them on scan shift paths:

.. code-block:: text

   final |  0 |  3 | 0 | 0 | 0 | +0.0% | 11.704 | ...            (setup)
   [INFO RSZ-0032] Inserted 3144 hold buffers.
   worst slack max 9.76
   worst slack min 13.11

The reduced mode's insertion (338.6 ps) leaves 11 ps to the target before
routing, so the routed figure decides it. The slew report lists 11 pins up to
24 ps over the 320 ps limit, which the global route stage repairs.
