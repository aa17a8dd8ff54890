============================================
Run r02: first synthesis of the complete RTL
============================================

The complete RTL was synthesized at LANES = 4 with the flow's settings (slow
corner, LVT, RVT and SLVT libraries, ``-noabc``, no adder map). This run fixed
the lane count.

.. code-block:: text

   97850 1.46E+04 cells
   Chip area for module '\csched': 14612.226380

The plan estimated about 50,000 placed cells, so the block came out at twice
the estimate. The unit syntheses before it show where the cells went.

.. list-table:: Mapped cells by unit at LANES = 4 (unit syntheses, ASAP7 LVT)
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - Port groups and cost unit
     - 24,800
     - 20,000
   * - Arbiter side (five tree selects 11,700)
     - 23,300
     - 8,000 with intake
   * - Chunk tracker
     - 16,600
     - 10,000
   * - Context table and merge caches
     - 10,200
     - 3,500
   * - Total with control, mapped by the flow
     - 97,850
     - 44,000 before buffers

The resident slots that fix the review's share case (R9) and the fresh first
grant (R11) each need their own tree select, and the tracker's two 256-bit
searches per bank are larger than planned. Each lane costs about 2,400 cells.
The sizing rule takes the accepted lane count nearest 50,000 placed cells, so
LANES was set to 2, the smallest accepted count. A full cost refresh then
takes 8 cycles and the sample-to-grant limit is 19 cycles.

The size stays about 90,000 cells against the estimate of 50,000, which is
listed as open in ``signoff/pending`` under the project's own key. The
specification's planned size in the locked limits is 100,000 cells.
