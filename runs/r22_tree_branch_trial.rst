==============================================================
Run r22: trial to global route, registers off the branch nets
==============================================================

Cause
-----

Of the 59.0 ps of sched_clk skew at SS in runs r20 and r21, 15.3 ps comes
from one register (``u_scheduler.u_arbiter.u_loop.slot_total[50]``) that the
tree builder left on a second-level net of tap 3, beside nine leaf buffers,
two macro clock buffers and a dummy load. That register is clocked a level
ahead of every other sink (record of run r20, ``make clock_report`` column
and branch tables).

What was run
------------

A clone of commit 6d57bab took the databases of run r21 up to detailed
placement, whose stamps are equal, and ran ``make grt NUM_CORES=8`` from
22:56 with one change to ``flow/cts.tcl``. After the macro clock buffers are
added, each register on a net that also feeds leaf buffers moves to the
nearest leaf buffer on the same net:

.. code-block:: tcl

   foreach net [$block getNets] {
     set leaves {}
     set registers {}
     foreach iterm [$net getITerms] {
       if {![$iterm isInputSignal]} {
         continue
       }
       set inst [$iterm getInst]
       if {[string match clkbuf_leaf_* [$inst getName]]} {
         lappend leaves $inst
       } elseif {[[$inst getMaster] isSequential]} {
         lappend registers $iterm
       }
     }
     if {![llength $leaves]} {
       continue
     }
     foreach iterm $registers {
       lassign [[$iterm getInst] getLocation] pin_x pin_y
       set best {}
       foreach leaf $leaves {
         lassign [$leaf getLocation] x y
         set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
         if {$best eq "" || $distance < $best_distance} {
           set best $leaf
           set best_distance $distance
         }
       }
       $iterm connect [[$best findITerm Y] getNet]
     }
   }

The stage moved the one register, to ``clknet_leaf_1_clock_tap_3_net``.

Results at global route
-----------------------

The flow's figures come from the stage logs, and insertion and skew from
``scripts/clock_report.py`` on each ``5_1_grt.odb`` with the global-route
estimate.

====================================  ==================  ==================
Figure at global route                Run r21             Trial r22
====================================  ==================  ==================
sched_clk skew, full, SS / FF         55.9 / 31.7 ps      34.9 / 28.8 ps
sched_clk insertion, full, SS         295.2 ps            293.4 ps
Sinks on branch nets                  1                   0
Earliest sink, full, SS               239.4 ps            258.4 ps
Setup, flow constraints               +46.3 ps            +50.8 ps
Hold, flow constraints                +8.7 ps             +14.4 ps
Hold buffers at the tree stage        3,585               3,689
Hold buffers at global route          295                 158
Overflow                              0                   0
Wire length                           977,682 um          979,050 um
====================================  ==================  ==================

Decision
--------

The move takes the skew at global route from 55.9 to 34.9 ps with no
overflow and better setup and hold. It is not in the flow. A change to the
tree stage rebuilds every later database, and the detailed route, repair and
sign-off that must follow it did not fit in the time left. The change is
written above for the next layout run.

Not run
-------

Detailed routing, repair and sign-off were not run on the trial, and its
databases are not kept.
