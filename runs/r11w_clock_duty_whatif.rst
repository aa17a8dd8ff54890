Run r11w: duty cycle of sched_clk, what-ifs on run r11b's layout
=================================================================

What was run
------------

``scripts/clock_report.py`` on run r11b's routed database (6_final.odb) with
the extracted SPEF of the hand-off folder at SS and FF, once as it is and once
for each of the three what-ifs of ``make clock_whatif`` (Makefile variable
``CLOCK_WHATIFS``). A what-if swaps the masters of trunk or macro clock
buffers in memory and times the same wires again. It changes no placement and
no routing, so it judges the direction and size of a change and is not a
layout: an inverter has a smaller footprint and input load than the buffer it
replaces, which would move the leaf trees a little in a rebuild. Commit of the
scripts: fb90e9a.

Why
---

The timed rate switch (``make clock_switch_sdf``, run r11b) finds every
full-rate low phase of ``sched_clk`` at 609 to 623 ps against the required
625 ps. The requirement reads "no sched_clk high or low phase under 625 ps".
At 800 MHz the two phases of one period add up to 1,250 ps, so the
requirement holds only if every clock pin sees the high and the low phase at
exactly 625 ps: a clock path whose falling edge arrives even 1 ps later or
earlier than its rising edge, at any pin and corner, misses it on one of the
two phases. The aim of these what-ifs was to find how close a balanced clock
path comes, and whether a rebuild of the tree could meet the requirement.

Where the distortion comes from
-------------------------------

Falling minus rising arrival, less 625 ps, along the path from ``clk_full`` to
one register of port group 0, at SS (private probe on the same database,
figures rounded to 0.1 ps):

=====================================  ============  =======
Stage                                  Cell          Adds ps
=====================================  ============  =======
port wire to the full-rate gate        (wire)          -2.3
full-rate clock gate                   ICGx1           +0.9
rate OR                                OR2x2           +2.3
test mux (sched_clk root)              AO21x2          +3.3
trunk root                             BUFx16f         +1.4
trunk half                             BUFx16f         +3.3
trunk tap                              BUFx16f         +3.4
tree level 1                           BUFx8           +1.2
leaf buffer                            BUFx8           +1.4
=====================================  ============  =======

Every buffering stage falls slower than it rises at SS, so the distortion
grows along the path: 1 ps at the rate OR, 14 ps at this register.

Results
-------

Shortest high and low phase at the 9,540 sinks of ``sched_clk`` in mode full
(static timing, midway between early and late arrival), insertion and skew
from the mux inputs:

==========================================  ======  =======  =======  =========  ======
Clock path                                  Corner  High ps  Low ps   Insertion  Skew
==========================================  ======  =======  =======  =========  ======
as built (run r11b)                         SS      635.2    609.7    278.0      29.7
                                            FF      632.2    613.8    179.9      26.8
A: root and taps inverting (INVx13)         SS      622.4    623.6    290.7      34.2
                                            FF      621.7    625.3    192.6      34.3
B: halves and taps inverting (INVx13)       SS      630.9    615.0    283.0      34.3
                                            FF      628.7    618.4    191.3      33.7
C: as A, macro clock buffers BUFx16f        SS      623.8    623.6    290.7      34.3
                                            FF      621.7    625.3    192.6      34.3
==========================================  ======  =======  =======  =========  ======

The timed simulation of run r11b agrees with the first row to within 1 ps at
SS (609 ps); at FF it reads 616 ps from the SDF's minimum delays.

- A turns the distortion of the root, the halves and the wires between them
  against that of the mux and the leaves. It cuts the worst phase error from
  15.3 ps to 3.3 ps, but leaves a spread of about 4 ps between sinks (the
  macros' own clock buffers distort less than the leaf buffers) and a shift
  of about 1.5 ps between SS and FF, so short high phases remain at some pins
  and short low phases at others.
- B turns only the halves' share, which is too little: 615.0 ps at SS.
- C gives the macros the trunk's buffer to narrow the spread between macros
  and registers. SS improves to 623.6 / 623.8 ps; FF does not change.

Decision
--------

No rebuild. The best what-if still misses 625 ps by 1.4 ps at SS and 3.3 ps
at FF, and no choice of inversion points or buffer sizes puts the falling edge
exactly 625 ps after the rising one at all 9,540 pins at both corners. A
rebuild from the tree stage would take a whole clean run (about three hours)
and would replace the signed-off layout with one that misses the same
requirement by less. The miss stays listed as ``switch_phase`` in
``signoff/pending`` with the figures of the signed-off layout. The timed
simulation also shows that the switches themselves add nothing: the shortest
phases are those of the settled full-rate clock.

The what-if option is seen to fail on a bad input: a swap pattern that matches
no instance stops every session with "what-if pattern clock_nothing_* matches
no instance" and the report ends "clock report FAIL".
