=====================================
Run r03: first placement at LANES = 4
=====================================

The r02 netlist went through the floorplan, power grid, scan swap, global
placement, scan stitch and detailed placement at 8 threads.

.. code-block:: text

   floorplan: die 369.360 x 82.080 um, core 367.200 x 79.920 um
   Design area 16067 um^2 55% utilization.
   wns max -355.47
   tns max -397272.47

The worst 10 endpoints were all moving-average flops of port group 0. The
path started at ``group[7].u_port_group.shift[0]`` and crossed the die through
30 buffers (1.3 ns) before four gates of the average update.

.. code-block:: text

   0.00 ^ group[7].u_port_group.shift[0]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
   ...
   1398.48 v _136229_/Y (OR2x6_ASAP7_75t_SL)
   1463.35 v group[0].u_port_group.average[65]$_SDFFE_PP0P_/D
   -355.47   slack (VIOLATED)

Each port group copies ``CTRL.AVERAGE_SHIFT`` into a local register so the
CSR's long wire stays out of the average stage. The eight copies are equal,
and flat synthesis merged them into one flop that served all groups, which
undid the copy. The copies now carry ``keep``, which stops the merge (seen in
a small Yosys case before the change went in). LANES was set to 2 at the same
time (run r02). Run r04 places both changes.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - LANES
     - Cells (synthesis)
     - WNS at SS, mode full (ns)
   * - r03
     - 4
     - 97,850
     - -0.355
   * - r04
     - 2
     - see r04
     - see r04

Not checked in this run: hold, clock tree, routing.
