======================================
Run r05: placement of the trial netlist
======================================

The RTL at commit 2d08f1b (the trial netlist) went through synthesis, the
floorplan, power grid, scan swap, global placement, scan stitch and detailed
placement at 8 threads in the flow variant ``base``. The same database is the
start of the first full pass (runs r06 and r07), so its figures are the
placement baseline of that pass.

.. code-block:: text

   90534 1.37E+04 cells                                  (synthesis)
   floorplan: die 359.640 x 79.920 um, core 357.480 x 77.760 um
   Design area 14659 um^2 53% utilization.               (global placement)
   scan: 8 chains, lengths 1186 1186 1186 1185 1185 1185 1185 1185
   final | 8 | 2442 | 13 | 1 | 18 | +0.1% | -10.344 | ...  (repair, ideal clocks)
   Design area 15024 um^2 54% utilization.               (detailed placement)
   wns max -13.10
   tns max -1296.96

Timing is at SS in mode full with 5% OCV and the 80 ps skew budget as setup
uncertainty. Repair found 2,247 failing endpoints at -552 ps and left 163. The
worst endpoints are the tracker's tag state (``completed`` and ``free_row`` of
each tag bank) and the cost unit's tree costs. A 256-way lookup of the tag
state sat ahead of the row decoder of the ``completed`` flops, and the cost
unit's maximum had three compare levels after the arrival registers.

The RTL changes of commit 0fa7a9e remove both causes and add per-group copies
of the CSR read selects, the worst path of run r04. The first full pass was
still taken from this database, because it is the trial netlist that the pass
is meant to judge.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - Commit
     - Cells (synthesis)
     - Cell area, placed (um2)
     - WNS (ns)
     - TNS (ns)
   * - r04
     - 3e6b50d
     - 88,613
     - 14,944
     - -0.025
     - -0.199
   * - r05
     - 2d08f1b
     - 90,534
     - 15,024
     - -0.013
     - -1.297
