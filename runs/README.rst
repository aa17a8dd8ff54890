====
Runs
====

The table lists every flow run that decided something. Timing is setup at SS in
mode full with 5% OCV and the 80 ps skew budget as uncertainty, before the clock
tree. Hold, overflow and DRC are filled in from the first clock tree and
routing on. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Decided
   * - r01
     - before 8f79542
     - synthesis (partial RTL)
     - 
     - 
     - not run
     - not run
     - not run
     - 5,423
     - flow settings work
   * - r02
     - 9ab072b (working tree)
     - synthesis, LANES = 4
     - 
     - 
     - not run
     - not run
     - not run
     - 14,612
     - LANES = 2
   * - r03
     - 9ab072b (working tree)
     - detailed placement, LANES = 4
     - -0.355
     - -397.3
     - not run
     - not run
     - not run
     - 16,067
     - keep the shift copies
   * - r04
     - 3e6b50d
     - detailed placement, LANES = 2
     - -0.025
     - -0.199
     - not run
     - not run
     - not run
     - 14,944
     - timing within 5% of the period
