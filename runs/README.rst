====
Runs
====

The table lists every flow run that decided something. Timing is setup at SS in
mode full with 5% OCV. Up to placement the 80 ps skew budget is added as
uncertainty, and from the clock tree on the clocks are propagated and hold is
the worst at SS and FF. Each run has a record beside this file.
``signoff.csv`` holds the main figures of the last whole sign-off run and is
written by ``signoff run signoff/csched.toml --record`` from ``make signoff`` (run r20).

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
   * - r05
     - 2d08f1b
     - detailed placement, trial netlist
     - -0.013
     - -1.297
     - not run
     - not run
     - not run
     - 15,024
     - start of the first full pass
   * - r06
     - 9095991
     - clock tree, trial netlist
     - +0.010
     - 0.000
     - +0.013
     - not run
     - not run
     - not counted
     - trunk and tree settings
   * - r07
     - 9095991
     - global route, trial netlist; detailed route stopped
     - +0.001
     - 0.000
     - +0.015
     - 0
     - DRT-0255
     - 
     - macro pins on the M4 tracks
   * - r08
     - 0abd037
     - GDS and whole sign-off, frozen RTL
     - -0.087
     - -15.55
     - -0.225 (shift)
     - 0
     - 19
     - 11,880
     - post-route repair and trunk rule next
   * - r09
     - 59dbc86 to 310035b
     - repair trials on the r08 routed database
     - +0.010
     - 0
     - -0.0003
     - 
     - not run
     - 
     - swaps only after routing
   * - r10
     - 317a9cf (layout), 05297e6 (sign-off)
     - clean checkout, GDS and whole sign-off
     - +0.039
     - 0
     - -0.085 (shift)
     - 0
     - r10b
     - 12,031
     - write the routed database from a fresh load; shift reset hold next
   * - r11
     - 7e8b54f (layout), 8b63821 (views, sign-off)
     - clean checkout, GDS and whole sign-off
     - +0.051
     - 0
     - +0.0065
     - 0
     - 5 (one place)
     - 12,059
     - wire edits on the routed database
   * - r11b
     - 51d5180
     - r11 with the wire edits, repair stage on
     - +0.051
     - 0
     - +0.0065
     - 0
     - 0
     - 12,059
     - SIGNOFF PASS (reused r11's build up to routing)
   * - r12
     - 4863bb4
     - clean checkout, stopped in the cts stage
     - 
     - 
     - 
     - 
     - 
     - 
     - detailed placement does not repeat exactly; wire edits only on their own layout
   * - r11w
     - fb90e9a (scripts) on r11b's layout
     - clock report what-ifs, trunk and macro buffers swapped
     - 
     - 
     - 
     - 
     - 
     - 
     - no tree rebuild for the duty cycle: best what-if 621.7 ps against 625 ps
   * - r13
     - 620753d
     - clean checkout, GDS and whole sign-off
     - +0.040
     - 0
     - +0.0057
     - 0
     - 0
     - 12,062
     - SIGNOFF PASS from a clean checkout with an empty build folder; release 1.0
   * - r13w
     - fb90e9a (report), what-ifs added after 9e12a35, on r13's layout
     - clock report what-ifs, test mux and leaf level swapped
     - 
     - 
     - 
     - 
     - 
     - 
     - no rebuild for the duty cycle: best what-if 622.3 ps at FF, test mux alone leaves 1.9 ps at FF
   * - r14
     - 9e12a35
     - clean checkout, GDS and whole sign-off
     - +0.040
     - 0
     - +0.0057
     - 0
     - 0
     - 12,062
     - SIGNOFF PASS again; final database equal to run r13's byte for byte
   * - r15
     - 8c1a92b
     - clean checkout, GDS and whole sign-off
     - +0.040
     - 0
     - +0.0057
     - 0
     - 0
     - 12,062
     - the pictures' move out of the stages keeps run r13's final database
   * - r15x
     - 7325a7a and 3c28864 (scripts) on runs r13 to r15
     - placement repeats, slew estimate against extraction, repair trials
     - 
     - 
     - 
     - 
     - 
     - 
     - the mirroring step is the first that differs between clean runs and goes; 30% slew and capacitance margins, a last repair at global route, and repair after routing
   * - r16
     - b196de2
     - clean checkout through the views; partial sign-off
     - +0.0136
     - 0
     - +0.0118
     - 0
     - 0
     - 
     - first run of the 1.1 candidate: frozen, slack and electrical pass; hold margin 20 ps costs 7,243 hold buffers, back to 15
   * - r17
     - 1da2730 to routing, then 4b9f47b
     - clean checkout to GDS and whole sign-off; SIGNOFF PASS
     - +0.0174
     - 0
     - +0.0072
     - 0
     - 0
     - 12,561
     - release 1.1; the repair stage's incremental timing read -281 ps after hold swaps (FLW-62) and recomputes delays since 4b9f47b
   * - r18
     - 1da2730 to routing, then 4b9f47b
     - second clean checkout beside r17; SIGNOFF PASS
     - +0.0174
     - 0
     - +0.0072
     - 0
     - 0
     - 12,561
     - the flow repeats: databases and final netlist byte-equal to r17's
   * - r19
     - 4b9f47b
     - clean checkout, stopped in detailed routing
     - +0.050 (grt)
     - 
     - +0.012 (grt)
     - 0
     - not run
     - 
     - equal to r17 and r18 through the clock tree; stopped for time and memory
   * - r20
     - 3276614 to route, 90c29cb after it
     - clean checkout, release 1.2; SIGNOFF PASS
     - +0.0399
     - 0
     - +0.0029
     - 0
     - 0
     - 12,620
     - held collectives mended; a flop may be slowed for hold after routing
   * - r21
     - 7bbcf0f
     - clean checkout, release 1.2 repeated; SIGNOFF PASS
     - +0.0399
     - 0
     - +0.0029
     - 0
     - 0
     - 12,620
     - the release repeats: every database and netlist byte-equal to r20's
   * - r22
     - 6d57bab and a tree stage change
     - global route (trial)
     - +0.051 (grt)
     - 
     - +0.014 (grt)
     - 0
     - not run
     - 
     - a register off a branch net takes skew at grt from 55.9 to 34.9 ps; not in the flow yet
