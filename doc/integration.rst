=========================
CSCHED Integration Notes
=========================

1 Clocks
========

CSCHED clocks all of its scheduling logic and its 12 macros from ``sched_clk``,
the output of a glitch-free mux inside the block. The mux selects between two PLL clocks,
and the neighbors on the north and south edges have identical muxes that switch
with it. The clocks that the top must supply are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 36 34

   * - Pin
     - Frequency
     - Source
     - Requirement
   * - ``clk_full``
     - 800 MHz
     - Core PLL
     - Runs whenever the block is powered, in all modes
   * - ``clk_reduced``
     - 500 MHz
     - Second PLL, asynchronous to ``clk_full``
     - Runs whenever the block is powered, in all modes
   * - ``rate_sel``
     - 
     - Top clock controller, shared with the neighbors' muxes
     - Asynchronous level, stable for at least 16 ``clk_reduced`` cycles
   * - ``pclk``
     - 100 MHz
     - APB, asynchronous to all other clocks
     - Runs during and after both resets
   * - ``scan_clk``
     - 100 MHz
     - Tester
     - Shift only, used with ``test_mode`` = 1

Both source clocks must run in all modes, because the mux's synchronizers run
on both of them. ``clk_full`` and ``clk_reduced`` enter at the middle of the
south edge and are routed, matched, to the mux at the center of the block. The
insertion delay of ``sched_clk`` is at most 350 ps from the mux inputs, which is
the figure the neighbors' trees are matched to.

2 Rate switching
================

A rate switch is made only on a drained fabric, and all three muxes (this
block's and its two neighbors') switch together on the same ``rate_sel``. The
procedure is as follows:

1. Stop new work. The fabric manager holds ``desc_valid`` low, and the
   admission neighbor holds ``grant_ready`` low. Grants already in the skid stay
   there and are not lost.
2. Wait until all transferred grants have completed. This takes at most the
   fabric's longest completion latency after the last grant transfer.
   ``OUTSTANDING`` then counts only the grants still in the skid (0 to 2).
3. Hold ``telem_valid``, ``cmpl0_valid`` and ``cmpl1_valid`` low.
4. Change ``rate_sel`` and keep it stable for at least 16 ``clk_reduced``
   cycles (32 ns).
5. Wait at least 16 cycles of each source clock (52 ns) after the change, and
   until ``STATUS.RATE`` reads the new rate.
6. Release ``grant_ready``, ``desc_valid``, telemetry and completions.

While ``sched_clk`` is switching it stops low for a while and has no phase
shorter than 625 ps. Context, tracker and tag state are kept through the switch.
APB accesses may continue and are extended while the clock is stopped. A change
of ``rate_sel`` during a switch does not harm the mux, and the rule for it is
given in the CSCHED Interface description, section 6.

3 Resets
========

3.1 Sequencing
--------------

The block has two independent resets, each synchronized inside the block.
``rst_n`` resets the scheduling domain and all registers, and ``presetn`` resets
only the APB bridge. They may be asserted and released in any order. The
minimum lengths below are derived in the CSCHED Specification, section 10.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum low time
     - Must cover
   * - ``rst_n``
     - 160 ns
     - Clock mux settling from any state, the reset synchronizer, and the abort
       of an APB transfer in flight
   * - ``presetn``
     - 80 ns (8 ``pclk`` cycles)
     - The bridge reset synchronizer and the return of the crossing handshake to
       idle

At power-up both source clocks and ``pclk`` must run before either reset is
released, and ``rate_sel`` should be at its intended value, because the mux
settles during ``rst_n``. Neither reset changes the rate selection.

3.2 After rst_n
---------------

The registers, including all 16 tree masks, return to their reset values.
Software must write the tree masks again and may then set ``CTRL`` and
``HOLD_THRESHOLD``. Descriptors are accepted at once, but a collective whose
allowed trees are still empty is held until its trees are written. No grant is
made during the drain window. A grant that was waiting in the skid when
``rst_n`` was asserted is withdrawn, and ``grant_valid`` falls without a
transfer. The receiver must accept this in reset.

3.3 Drain window
----------------

For ``DRAIN_CYCLES`` (256) ``sched_clk`` cycles after ``rst_n`` is released all
completions are dropped and no grant is made. The window exists because a chunk
granted before the reset may complete afterwards, and its tag may by then belong
to a new chunk. The parameter must cover the fabric's longest completion
latency, measured in ``sched_clk`` cycles from the transfer of a grant to the
arrival of its completion. At 256 cycles the window is 320 ns at full rate and
512 ns at reduced rate. The window starts only at the release, so the reset time
itself adds to the margin. If the fabric's latency can exceed 256 cycles,
``DRAIN_CYCLES`` must be raised before the block is built.

4 Port timing
=============

The port budgets give the delay that the neighbor may use outside the block.
They are referred to the neighbors' register clock, whose tree is matched to
``sched_clk``, and are written as input and output delays in each mode's SDC,
following the study notes "DC学习(时序分析和命令)" (DC learning: timing analysis
and commands), section "实际情况" (Practical situation). The external delays and
loads are listed below. What remains inside the block is derived in the CSCHED
Specification, section 12.3.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 18 20

   * - Ports
     - Edge and neighbor
     - Full rate (ns)
     - Reduced rate (ns)
     - Load
   * - ``telem_*`` (in)
     - north, egress queue managers
     - 0.50
     - 0.80
     - 
   * - ``cmpl*`` (in)
     - south, ingress admission and crossbar
     - 0.50
     - 0.80
     - 
   * - ``grant_*`` (in and out)
     - south, ingress admission and crossbar
     - 0.56
     - 0.90
     - 4 fF
   * - ``desc_*`` (in and out)
     - west, fabric manager
     - 0.69
     - 1.10
     - 10 fF
   * - ``apb_*`` (in and out)
     - east, APB
     - 5.0 against ``pclk``
     - 5.0 against ``pclk``
     - 4 fF

Each input is assumed to be driven by a ``BUFx4_ASAP7_75t_L``. In the shift
mode all ports have 5 ns of input and output delay against ``scan_clk``.

5 Pins
======

The pins are placed by edge to face the neighbor that uses them. The edges are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Edge
     - Neighbor
     - Ports
   * - North (long)
     - Egress queue managers
     - ``telem_valid``, ``telem_port``, ``telem_depth``, in eight groups of 19
       pins, group *i* above port group *i* (group 0 at the west end)
   * - South (long)
     - Ingress admission and crossbar
     - ``clk_full``, ``clk_reduced``, ``rate_sel``, ``rst_n``, ``grant_*``,
       ``cmpl*``, all in the middle of the edge
   * - West (short)
     - Fabric manager
     - ``desc_valid``, ``desc_data``, ``desc_ready``
   * - East (short)
     - APB and test
     - ``pclk``, ``presetn``, ``apb_*``, ``scan_clk``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``

Signal pins are on M4 (east and west) and M5 (north and south). The block routes
signals on M2 to M7.

6 Power
=======

The block's supply pins (VDD and VSS) are its M7 straps. M8 and M9 belong to the
top's power grid, and the block has no routing on them. The top's M8 straps must
cross the block's M7 straps, because the block's IR analysis assumes that power
enters only at those crossings. The M7 straps run north to south over the whole
core height, with the geometry below (from ``flow/pdn.tcl``, offsets from the
west core edge).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Layer and direction
     - M7, vertical
   * - Width, spacing
     - 0.544 um, 0.544 um between a VDD and its VSS strap
   * - Pitch of each net
     - 10.8 um
   * - Offset of the first strap
     - 2.000 um
   * - Below M7
     - M6 straps 0.288 um wide and M5 straps 0.120 um wide at 5.4 um, M1 and M2
       rails on every row

The top's M8 straps should be no narrower than the M7 straps and should cross
every M7 strap pair. Vias from M7 to M8 are the top's and must keep the cut
pitch of the rule deck.

The specification allows a static IR drop of 2.5% of the supply per rail. The
drop in the top's grid adds to the drop in the block's, so the limit is shared.
The block takes 1.5% of it (10.5 mV at 0.70 V) from its M7 pins to the cells,
and the top keeps 1.0% for its M8 and M9 grid. The block's sign-off checks its
own drop against the 2.5% limit and reports the figure, which must also meet
the 1.5% share.

The power figures for the top's grid are listed below, from the sign-off run
of run r20 (release 1.2): vectorless power at TT in mode full on the activity of the
testbench's workload run (``test=workload``), and static IR drop with ideal
supplies at the M7 pins. The macros' models are typical only, so the macro
figures and everything that includes them are estimates. Reduced rate was not
analysed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Full rate, TT
   * - Macros (12)
     - 68.6 mW (estimate)
   * - Standard cells: sequential, combinational, clock
     - 10.4, 8.8 and 5.7 mW
   * - Total
     - 93.5 mW (estimate)
   * - Static IR drop, worst rail
     - 0.80% (5.63 mV) on VSS, 0.74% on VDD, within the block's 1.5%
       share (estimate)

7 Hand-off views
================

The views for chip integration are built from the routed database by
``make views`` and written to one folder, ``build/flow/handoff``, with a
manifest (``MANIFEST.json``) that gives each file's size, SHA-256 and the
commit and run that made it. They are listed below. Each timing model and each
standalone SDC is written in an OpenROAD session of its own with one corner
loaded, because with both corners loaded the fast model takes the slow
corner's clock-to-output and hides hold misses at the top.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Content
     - Variants
   * - GDS
     - Layout of the block. The kit has no layout for its fake macros
       (``fakeregfile_64x64`` and ``fakeram7_256x34``), so they stand as empty
       cells and the top must merge real macro layouts.
     - one
   * - LEF
     - Abstract with the outline, signal pins, the VDD and VSS pins on all 33
       M7 straps each, and obstructions on M1 to M7
     - one
   * - Liberty
     - Timing model of the block, port-to-register arcs included, as a max
       model (``csched_<mode>_<corner>.lib``) and a min model
       (``csched_<mode>_<corner>_min.lib``). The derates of the SDC are
       applied to the arcs, since ``write_timing_model`` leaves them out.
       Figures that involve the macros are estimates, because the macro
       models are typical only.
     - full, reduced and shift, each at SS and FF, max and min
   * - Netlist
     - Routed Verilog netlist with the scan chains stitched, without fill and
       tap cells
     - one
   * - SPEF
     - Parasitics of the routed block. The kit has one set of extraction rules,
       so both files are equal.
     - slow, fast
   * - SDC
     - Standalone constraints, with the port budgets' reference arrivals
       resolved into numbers measured on the layout and a header naming the
       run. They source no file outside the folder.
     - full, reduced and shift, each at SS and FF

7.1 Max and min models
----------------------

The top reads the two models of a mode and corner together, the max model with
``read_liberty -max`` and the min model with ``read_liberty -min``. Setup is
then timed on the max model and hold on the min model. The two models hold the
same setup and hold arcs at the inputs and differ only in the clock-to-output
tables. The max model gives the latest arrival at each output and the min model
the earliest, both derated.

``write_timing_model`` has no option for early arcs, so the min model is made
in the same session as the max model, from the same nominal model. Its
clock-to-output tables are moved onto the earliest arrival at the SDC's load,
and the slope over load is the nominal one. OpenSTA adds the capacitance of a
model's output pin to the load that the pin drives, so both models are fitted
at the SDC's load plus that capacitance.

Before the min models were added, a top that read the max model for hold saw
each output later than the block's own earliest arrival. The gap in the
outputs' hold slack was as follows (``make check_liberty`` on the final
database of run r15).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24

   * - Mode
     - SS (ps)
     - FF (ps)
   * - full
     - 67.2
     - 38.7
   * - reduced
     - 67.5
     - 38.9
   * - shift
     - 84.2
     - 50.1

The models written before the pin capacitance was counted also read outputs
on the ``desc_*`` ports up to 12.9 ps late at SS (5.9 ps at FF), against the
10 fF load of those ports.

7.2 Checks
----------

The standalone SDCs give up the reconvergence credit of the reference register
and read up to 45 ps (52 ps in shift) more pessimistic than the mode SDCs.
``make check_liberty`` compares every arc of both models with the block's own
timing on the routed layout and fails on a difference over 5 ps. It reads the
clock-to-output tables as OpenSTA does, with the output pin's capacitance in
the load. On the final database of run r20 (release 1.2), every arc of the
12 max and 12 min models agreed within 0.01 ps, and the early gap of the max
models (the hold error a top would make by reading them for hold) was 38.5
to 88.6 ps. On the final database of run r15 a
wrapper top that read the shift models at SS in OpenSTA also saw the block's
own port slack within 0.01 ps, at every timed port except the clock ports and
``rate_sel``, which has a delay bound only. The folder of run r15 was written
before the min models. It has no min models, and its max models read the
``desc_*`` outputs up to 12.9 ps late, so it must be rebuilt with
``make views``.

The block was timed alone. Its worst hold slack inside the block is +2.9 ps
in mode shift at SS, on an input path from ``apb_pstrb``, and +11.7 ps at FF in
the functional modes (run r20). The first is small against the few ps by
which a flat timing run of the top, with the top's own parasitics and derates
around the ports, may differ. A flat hold check of the block's registers inside the top is
recommended before the top is signed off.

8 Sign-off status
=================

The block's sign-off run gave SIGNOFF PASS in all three modes on the layout
of release 1.2 (run r20, commit 90c29cb), with the frozen check
confirming release 1.0's ports, pins, pin order, outline and macro placement.
What stays open is the project's own and is listed in the README (section
"Closed and open") and in the pending list of the sign-off configuration.
The block's functional open items (fairness below quantum 8 with more than
four ready collectives, the wait of a held collective outside the grant path)
do not change the interface.

The timed rate switch passes the criterion of CSCHED Specification, section
9.3, at SS and FF. The clock path falls slower than it rises, so every
full-rate low phase of ``sched_clk`` at the sinks is 607 to 618 ps and the
settled full-rate duty cycle is 50.3 to 51.4%, whether or not a switch takes
place. The top should allow for this duty-cycle distortion, which the block's
pulse-width checks cover.

The insertion of ``sched_clk`` to balance against, from ``make clock_report``
on the routed and extracted layout of run r20, measured from the mux inputs:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Corner
     - Insertion (ps)
     - Skew (ps)
   * - full
     - SS
     - 280.4
     - 59.0
   * - full
     - FF
     - 180.5
     - 33.5
   * - reduced
     - SS
     - 283.5
     - 59.0
   * - reduced
     - FF
     - 181.6
     - 33.5

The same report gives the shortest ``sched_clk`` phases at the sinks from
static timing (midway between early and late arrival, run r20): in mode full
637.7 ps high and 607.0 ps low at SS, 633.2 ps high and 613.0 ps low at FF.
The timed switch simulation reads 607 ps and 615 ps low at its probes.
