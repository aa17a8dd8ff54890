Run r13w: duty cycle of sched_clk, mux and leaf what-ifs on run r13's layout
============================================================================

What was run
------------

``make clock_whatif`` (``scripts/clock_report.py`` with ``--swap``) on run
r13's routed database (6_final.odb, the signed-off layout of release 1.0)
with the extracted SPEF of its hand-off folder at SS and FF. The Makefile
variable ``CLOCK_WHATIFS`` gains the eight what-ifs of the table below; the
three of run r11w stay in it. A what-if swaps masters in memory and times
the same wires again: it judges the direction and size of a change and is not
a layout. The figures of each stage of the mux path come from a private probe
(falling minus rising arrival at each pin, on the same database and SPEF),
as in run r11w.

Why
---

Run r11w tried the trunk alone and left the worst phase error at 3.3 ps. It
did not try the two places that it named as the rest of the distortion: the
rate mux ahead of the trunk, and the leaf level, where the macros' buffers and
the register leaf buffers distort by different amounts. The requirement is
read at the mux output as well as at the leaf pins, so the mux path must be
balanced on its own. Both were tried here, each stage chosen from the per-stage
figures rather than by sweeping.

The mux path
------------

Falling minus rising arrival, less 625 ps, at the outputs of the mux path
(run r13 as built; the test mux is synthesis instance ``_169337_``):

===================================  ==========  ==========
Pin                                  SS ps       FF ps
===================================  ==========  ==========
full-rate clock gate output (ICGx1)    -1.23       +1.12
rate OR output (OR2x2)                 +1.19       +1.81
test mux output (AO21x2), sched_clk    +4.08       +2.79
trunk root output (BUFx16f)            +5.44       +3.39
===================================  ==========  ==========

The clock gate's figure includes the port's driving cell from the SDC; it is
negative at SS and positive at FF. The test mux is the largest single share at
SS. Its one-drive twin AO21x1 (L) nearly cancels the rest at SS, but not at
FF:

=====================  ==============  ==============
Test mux master        mux output SS   mux output FF
=====================  ==============  ==============
AO21x2 (R)               +5.87           +3.12
AO21x2 (L), as built     +4.08           +2.79
AO21x2 (SL)              +3.35           +2.56
AO21x1 (R)               +0.12           +1.95
AO21x1 (L)               +0.07           +1.91
AO21x1 (SL)              +0.45           +2.01
=====================  ==============  ==============

The AO21x1 (L) row was timed again in a session of its own and gave the same
figures to 0.01 ps. No test mux master brings both corners under 0.5 ps: the best leaves 1.9 ps
at FF, a 623 ps low phase at the mux output. Over the clock gate's drive
strengths (ICGx1 to ICGx5) the gate's own figure falls by at most 0.7 ps at
FF and rises by up to 1.3 ps at SS, so it cannot take up the difference
between the corners either. The OR's drive strengths were not judged: the
generated clock on its output kept its source latency from the first timing
in the probe session, so those figures were discarded.

Results
-------

Shortest high and low phase at the 9,540 sinks of ``sched_clk`` in mode full
(static timing, midway between early and late arrival), insertion and skew
from the mux inputs. "Inverting" swaps the named buffers for inverters; every
path from the mux to a sink keeps an even count of inversions.

=========================================================  ======  =======  ======  =========  =====
What-if (``CLOCK_WHATIFS`` name)                           Corner  High ps  Low ps  Insertion  Skew
=========================================================  ======  =======  ======  =========  =====
as built (``make clock_report``, run r13)                  SS      635.2    610.0   278.6      28.0
                                                           FF      632.3    614.2   179.3      24.9
mux_ao21x1                                                 SS      631.8    613.4   287.7      28.0
                                                           FF      631.9    614.6   183.1      24.9
tree_inverting (root, taps, both tree levels, macros)      SS      620.1    624.5   306.9      58.8
                                                           FF      615.2    628.0   211.8      53.3
leaf_pair_inverting (both tree levels and macros)          SS      634.1    611.6   292.5      55.1
                                                           FF      626.8    617.4   196.1      47.3
leaf_pair_inverting_x13                                    SS      631.3    612.5   300.2      62.7
                                                           FF      624.8    617.2   210.1      58.8
root_taps_inverting_leaf_x12                               SS      622.0    624.3   295.3      39.8
                                                           FF      622.3    624.4   194.5      35.9
root_taps_inverting_leaf_x12_macro_x16                     SS      623.3    624.3   295.3      39.8
                                                           FF      622.3    624.4   194.5      35.8
root_taps_inverting_leaf_x16_macro_x16                     SS      623.4    623.9   294.9      37.5
                                                           FF      622.3    624.4   196.4      36.3
root_taps_inverting_leaf_x12_macro_x16_mux_ao21x1          SS      617.4    630.2   317.5      39.8
                                                           FF      622.1    624.7   204.7      35.7
=========================================================  ======  =======  ======  =========  =====

- The three what-ifs of run r11w, timed again on run r13's layout, give
  within 0.4 ps of their r11b figures (root and taps inverting: 622.3 / 623.5
  ps at SS, 621.8 / 625.2 ps at FF).
- An inverting leaf level flips the sign of its distortion but magnifies it:
  the inverters of both tree levels carry ten to fifteen sinks each, and their
  rise and fall differ more under that load than a buffer's do. Skew doubles.
- Inverting the root and taps and giving the leaves a stronger buffer (x12 or
  x16) is the closest: 622.0 to 624.4 ps at both corners. Giving the macros
  the trunk's buffer as well moves the macros' short high phase from 622.0 to
  623.3 ps at SS. What is left is a spread of 2.4 ps (SS) and 3.3 ps (FF)
  between registers, for instance port group 7 (shortest high phase at FF)
  against the CSR registers (shortest low phase at FF). The cause of that
  spread was not traced further.
- The one-drive test mux, put in front of the inverting root, loads it with
  the root's larger input and slows the root's rising output edge at SS:
  617.4 ps.

Decision
--------

No rebuild. The best what-if (root and taps inverting, x12 leaves, x16 macro
buffers) leaves the mux output at the as-built +4.1 / +2.8 ps and the
registers at up to 2.7 ps of distortion at FF; the best test mux master
leaves 1.9 ps at FF at the mux output by itself. With rise and fall arrival
that differ by 1 to 3 ps between pins and between corners at every level,
and a requirement that only exactly 625.0 ps meets, no choice of masters
reaches it at the mux output and at every pin at both corners. A rebuild from
the tree stage takes a whole clean run (about three hours) and would replace
the signed-off layout with one that misses the same requirement by less.

Together with run r11w (trunk inversion points, three what-ifs), this makes
three approaches judged on the signed-off layouts: the trunk, the mux path,
and the leaf level. The miss stays listed as ``switch_phase`` in
``signoff/pending`` with the figures of run r13.

Each what-if name is seen to fail on a bad input by the report's own check:
a pattern that matches no instance stops the report ("what-if pattern ...
matches no instance", "clock report FAIL"), so a test mux renamed by a new
synthesis stops ``mux_ao21x1`` rather than reporting the layout as built.
