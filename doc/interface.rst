================
CSCHED Interface
================

1 Ports
=======

Each port belongs to one interface and is placed on that interface's edge. All
``sched_clk`` ports are registered next to their pins. The ports are listed below
in the order of the module header. Bit *i* of ``telem_valid`` belongs to lane *i*,
and the lane fields of the other telemetry buses are given in section 2.1.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 16 10 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_full``
     - in
     - 1
     - 
     - south
     - 800 MHz source clock
   * - ``clk_reduced``
     - in
     - 1
     - 
     - south
     - 500 MHz source clock
   * - ``rate_sel``
     - in
     - 1
     - async
     - south
     - Rate selection, 0 full, 1 reduced
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Reset of the scheduling domain, active low
   * - ``telem_valid``
     - in
     - 8
     - ``sched_clk``
     - north
     - Sample valid, one bit per lane
   * - ``telem_port``
     - in
     - 48
     - ``sched_clk``
     - north
     - Output port of the sample, 6 bits per lane
   * - ``telem_depth``
     - in
     - 96
     - ``sched_clk``
     - north
     - Queue depth, 12 bits per lane
   * - ``desc_valid``
     - in
     - 1
     - ``sched_clk``
     - west
     - Descriptor valid
   * - ``desc_data``
     - in
     - 128
     - ``sched_clk``
     - west
     - Descriptor
   * - ``desc_ready``
     - out
     - 1
     - ``sched_clk``
     - west
     - Descriptor ready
   * - ``grant_valid``
     - out
     - 1
     - ``sched_clk``
     - south
     - Grant valid
   * - ``grant_data``
     - out
     - 40
     - ``sched_clk``
     - south
     - Grant
   * - ``grant_ready``
     - in
     - 1
     - ``sched_clk``
     - south
     - Grant ready
   * - ``cmpl0_valid``
     - in
     - 1
     - ``sched_clk``
     - south
     - Completion 0 valid
   * - ``cmpl0_tag``
     - in
     - 10
     - ``sched_clk``
     - south
     - Completion 0 tag
   * - ``cmpl1_valid``
     - in
     - 1
     - ``sched_clk``
     - south
     - Completion 1 valid
   * - ``cmpl1_tag``
     - in
     - 10
     - ``sched_clk``
     - south
     - Completion 1 tag
   * - ``pclk``
     - in
     - 1
     - 
     - east
     - 100 MHz APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - east
     - Reset of the APB bridge, active low
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - east
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - east
     - APB enable
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - east
     - APB write
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - east
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - east
     - Write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - east
     - Write strobes
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - east
     - Ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - east
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - east
     - Ready
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - east
     - Error
   * - ``scan_clk``
     - in
     - 1
     - 
     - east
     - 100 MHz shift clock
   * - ``test_mode``
     - in
     - 1
     - static
     - east
     - Test mode
   * - ``scan_en``
     - in
     - 1
     - static per mode
     - east
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - east
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - east
     - Chain outputs, 0 while ``test_mode`` is 0

2 Formats
=========

2.1 Telemetry sample
--------------------

Lane *i* (0 to 7) carries one sample per cycle when ``telem_valid[i]`` is 1. Its
fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Field
     - Bits
     - Meaning
   * - port
     - ``telem_port[6i+5:6i]``
     - Output port, which must lie in group *i* (8i to 8i+7)
   * - depth
     - ``telem_depth[12i+11:12i]``
     - Egress queue depth, unsigned

A sample whose port is outside the lane's group (port[5:3] differs from *i*) is
dropped and counted in ``TELEM_DROP_COUNT``.

2.2 Descriptor
--------------

A descriptor describes one collective. Its fields in ``desc_data`` are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Field
     - Bits
     - Meaning
   * - collective
     - [7:0]
     - Collective number
   * - total
     - [23:8]
     - Number of chunks
   * - allowed
     - [39:24]
     - Allowed-tree mask, bit *t* for tree *t*
   * - weights
     - [71:40]
     - Weight of tree *t* at [41+2t:40+2t], a left shift of that tree's cost
       by 0 to 3
   * - quantum
     - [79:72]
     - Chunks per DRR turn
   * - reserved
     - [127:80]
     - Ignored

A descriptor with zero total, zero quantum or an empty allowed mask is accepted,
dropped and counted in ``DESC_REJECT_COUNT``. A descriptor whose allowed trees
are all empty is not rejected. Its collective is held until one of them has a
mask.

2.3 Grant
---------

A grant gives one chunk of a collective a tag and a tree. Its fields in
``grant_data`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Field
     - Bits
     - Meaning
   * - collective
     - [7:0]
     - Collective number
   * - tree
     - [11:8]
     - Tree for the chunk, always an allowed tree with a non-empty mask
   * - tag
     - [21:12]
     - Tag that the completion must return
   * - sequence
     - [37:22]
     - Chunk number, 0 to total - 1
   * - first
     - [38]
     - 1 when sequence is 0
   * - last
     - [39]
     - 1 when sequence is total - 1

The chunks of one collective are granted in sequence order, each exactly once.
Which free tag a grant receives is not specified, but a tag is not given to a
second chunk while it is outstanding.

2.4 Completion
--------------

A completion returns the tag of a granted chunk on ``cmpl0_tag`` or ``cmpl1_tag``
in a cycle in which the matching valid is 1. Either bus may carry any tag.

3 Handshakes
============

3.1 Descriptors
---------------

A descriptor is transferred on each rising edge of ``sched_clk`` at which
``desc_valid`` and ``desc_ready`` are both 1. ``desc_ready`` comes from a flop
and does not depend on ``desc_valid`` in the same cycle. The intake holds up to
two descriptors and processes them in the order received. ``desc_ready`` is 1
whenever the intake holds fewer than two descriptors and ``rst_n`` is high,
from the edge given in section 4 on. ``desc_valid`` may be removed before a
transfer.

3.2 Grants
----------

A grant is transferred on each rising edge at which ``grant_valid`` and
``grant_ready`` are both 1. ``grant_valid`` comes from a flop, and once it is 1
it stays 1 with ``grant_data`` unchanged until the transfer, except when
``rst_n`` is asserted. ``grant_ready`` acts only on the 2-entry output skid.
While the skid cannot take a grant, the grant loop stalls and nothing in it
changes.

3.3 Completions and telemetry
-----------------------------

The completion and telemetry buses have no ready. The block takes two
completions and eight samples in each cycle.

3.4 APB
-------

The APB port is an APB4 completer with wait states. The number of wait states is
not fixed because each access crosses into the scheduling domain and back.
``apb_pprot`` is ignored and ``apb_pstrb`` selects the bytes written in a write.
The error responses are these:

* An unmapped address ends with PSLVERR and read data 0. An address with
  ``apb_paddr[1:0]`` not zero is unmapped.
* A write to a read-only register ends with PSLVERR and has no effect.
* Any access while the scheduling domain is in reset ends with PSLVERR. A write
  is discarded and a read returns 0.

4 Ports during reset
====================

The state of the ports while each reset is low is listed below. No port accepts
a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - ``rst_n`` low
     - ``presetn`` low
   * - Descriptors
     - ``desc_ready`` = 0
     - not affected
   * - Grants
     - ``grant_valid`` = 0. A grant waiting in the skid is discarded.
     - not affected
   * - Telemetry
     - Samples dropped, not counted
     - not affected
   * - Completions
     - Dropped, not counted
     - not affected
   * - APB
     - PSLVERR, write discarded, read data 0
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0, and no
       transfer completes
   * - Scan
     - ``scan_out`` = 0 while ``test_mode`` is 0
     - same

The timing at the start and end of each reset is listed below. A cycle count after
``rst_n`` rises is counted in rising edges of ``sched_clk``, and one after
``presetn`` rises in rising edges of ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Event
     - Timing
   * - ``desc_ready`` rises after ``rst_n``
     - By the fourth edge after ``rst_n`` rises.
   * - Drain window
     - Starts when the synchronized reset is released, two or three edges after
       ``rst_n`` rises, and lasts ``DRAIN_CYCLES`` (256) cycles. ``STATUS.DRAIN``
       is 1 during the window. No grant is made and all completions are dropped
       without being counted. A completion within four cycles of either end of
       the window may be taken or dropped, but a completion for a tag granted
       after the window is always taken. The first grant is on ``grant_data``
       in the third cycle after the window ends.
   * - APB access after ``rst_n`` falls
     - An access whose setup phase falls on the second ``pclk`` edge after
       ``rst_n`` falls, or later, and that ends before ``rst_n`` rises, ends
       with PSLVERR.
   * - APB access after ``rst_n`` rises
     - An access whose setup phase falls on the fifth ``pclk`` edge after
       ``rst_n`` rises, or later, is served normally. An earlier one may end with
       PSLVERR and no effect.
   * - APB access after ``presetn``
     - Served normally. An access in the first cycle after release is extended
       with ``apb_pready`` low until the crossing handshake is idle.

5 Registers
===========

5.1 Map
-------

The registers are 32 bits wide at byte addresses and are reset by ``rst_n``
only. Reserved bits read 0 and ignore writes, and the counters are 32 bits wide
and wrap. The map is listed below, with reset values for the default ``LANES``
of 2.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 16 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4353_4348
     - Block identifier
   * - 0x004
     - ``CAPABILITY``
     - RO
     - 0x0100_4802
     - [3:0] LANES, [11:8] REFRESH_CYCLES (16/LANES), [15:12] RESIDENTS,
       [31:16] DRAIN_CYCLES
   * - 0x008
     - ``CTRL``
     - RW
     - 0x0000_0001
     - [1:0] AVERAGE_SHIFT (k - 1)
   * - 0x00C
     - ``HOLD_THRESHOLD``
     - RW
     - 0x0000_7FFF
     - [14:0] hold threshold on the weighted cost
   * - 0x010
     - ``STATUS``
     - RO
     - 0x0000_0001 or 0x0000_0003
     - [0] DRAIN, [1] RATE (0 full, 1 reduced), [2] INTAKE_WAITING
   * - 0x020
     - ``GRANT_COUNT``
     - RO
     - 0
     - Grants made by the loop
   * - 0x024
     - ``RETIRE_COUNT``
     - RO
     - 0
     - Collectives retired
   * - 0x028
     - ``TELEM_DROP_COUNT``
     - RO
     - 0
     - Samples dropped for a port outside the lane's group
   * - 0x02C
     - ``CMPL_STRAY_COUNT``
     - RO
     - 0
     - Completions dropped as not outstanding or duplicate
   * - 0x030
     - ``DESC_REJECT_COUNT``
     - RO
     - 0
     - Descriptors dropped for zero total, quantum or allowed mask
   * - 0x034
     - ``OUTSTANDING``
     - RO
     - 0
     - [10:0] tags allocated and not yet freed (0 to 1,024)
   * - 0x040 + 4w
     - ``ACTIVE[w]``, w = 0 to 7
     - RO
     - 0
     - Active bits of collectives 32w to 32w + 31
   * - 0x100 + 8t + 4h
     - ``TREE_MASK[t][h]``, t = 0 to 15, h = 0 to 1
     - RW
     - 0
     - Outputs 32h to 32h + 31 of tree *t*
   * - 0x180 + 4t
     - ``COST[t]``, t = 0 to 15
     - RO
     - 0x0001_0FFF
     - [11:0] cost, [16] EMPTY
   * - 0x200 + 4p
     - ``AVERAGE[p]``, p = 0 to 63
     - RO
     - 0
     - [11:0] moving average of port *p*

All other word addresses (0x014 to 0x01C, 0x038 to 0x03C, 0x060 to 0x0FC, 0x1C0
to 0x1FC and 0x300 to 0xFFC) are unmapped.

5.2 Register notes
------------------

``ID`` reads "CSCH" in ASCII. ``CAPABILITY`` reports the parameters of the
instance. It reads 0x0100_4802 with ``LANES`` = 2, 0x0100_4404 with 4 and
0x0100_4208 with 8.

``STATUS.DRAIN`` is 1 during the drain window, and the first read after
``rst_n`` therefore finds it set. ``STATUS.RATE`` is the selection of the clock
mux as synchronized into ``sched_clk`` and so reads 1 after reset in reduced
mode. ``STATUS.INTAKE_WAITING`` is 1 while the descriptor at the head of the
intake waits for its collective's active bit to clear.

``GRANT_COUNT`` counts grants as the loop makes them, before the skid, so it
exceeds the number of transferred grants by 0, 1 or 2. ``TELEM_DROP_COUNT`` can
rise by up to 8 in one cycle and ``CMPL_STRAY_COUNT`` by up to 2.
``OUTSTANDING`` counts a tag from its allocation until its retire pipe frees it.

An ``ACTIVE`` bit is set when the collective's descriptor has been loaded and
clears when its acknowledged count reaches its total. A rejected descriptor sets
no bit.

Byte *g* of ``TREE_MASK[t][h]`` covers the eight outputs of port group 4h + g,
and bit *b* of the register covers output 32h + b. After ``rst_n`` all masks are
0, so all trees are empty and ``COST[t]`` reads 4095 with EMPTY set until the
masks are written.

6 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one address
or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two completions for one tag in one cycle
     - ``cmpl0`` completes the tag. ``cmpl1`` is dropped and counted in
       ``CMPL_STRAY_COUNT``.
   * - A completion for a tag that is not outstanding, or is already completed
     - Dropped and counted in ``CMPL_STRAY_COUNT``. A tag that has been freed and
       given to a new chunk is outstanding again, and a late duplicate for it
       completes the new chunk. The fabric must not send duplicates.
   * - A completion for a tag whose grant is still in the skid
     - Not specified. A completion must follow the transfer of its grant.
   * - A completion during the drain window
     - Dropped, not counted, and no tag changes state. At the edges of the
       window the timing of section 4 applies.
   * - A descriptor for an active collective
     - Held at the head of the intake until the active bit clears, then loaded.
       ``STATUS.INTAKE_WAITING`` is 1 meanwhile, later descriptors wait behind
       it, and ``desc_ready`` falls when the intake is full. No descriptor is lost
       and the order is kept. The old collective's completions all count
       toward it.
   * - A rejected descriptor for an active collective
     - Dropped and counted as soon as it reaches the head of the intake. It
       does not wait for the active bit and has no effect on the collective.
   * - A descriptor load into a context bank that is busy with grants and
       retires
     - The load waits for both write ports of its bank to be free, and after
       16 cycles takes them for one cycle. That cycle has no grant, and the
       merge cache delays its write by one cycle. No update is lost, and each
       load costs at most one grant.
   * - An APB access while the scheduling domain is in reset
     - PSLVERR, write discarded, read data 0. An access in progress when
       ``rst_n`` falls ends either normally or with PSLVERR, and in both cases
       the registers are then reset.
   * - ``rate_sel`` changes while a switch is in progress
     - The switch in progress completes. The selection register then takes the
       current ``rate_sel``, and a second switch follows if it differs. A change
       shorter than 16 ``clk_reduced`` cycles may be ignored. In no case are both
       gates open, and no ``sched_clk`` phase is shorter than 625 ps.
   * - A telemetry sample for a port outside its lane's group
     - Dropped and counted in ``TELEM_DROP_COUNT``. The other lanes are not
       affected.
   * - ``grant_ready`` held low for a long time
     - The skid holds two grants and the loop stalls. Nothing is lost, tag
       state and completions go on, and telemetry, costs and tree selects keep
       running. After ``grant_ready`` rises, grants resume at one per cycle. The
       two grants in the skid keep the trees chosen when they were made.
   * - An APB write to a tree mask while the tree's cost is being refreshed
     - The write lands in the mask flops in one cycle and is used from the next
       refresh step of that tree. ``COST[t]`` and its EMPTY flag follow the new
       mask within 16/LANES + 3 cycles after the write lands, and the selects two
       cycles later. Until then they may use the old mask, and between the
       writes of the two halves of a mask they use the mixed mask. A read of
       ``COST[t]`` that follows the write over APB returns a cost computed with
       the new mask.
   * - An APB write to ``CTRL`` or ``HOLD_THRESHOLD`` during traffic
     - Used from the first average update or select after the write lands.
       Held bits that are already set stay set until the next end of a refresh
       round.
   * - An APB read of a counter, ``ACTIVE``, ``OUTSTANDING`` or ``AVERAGE``
       while it changes
     - The order is free. The read returns the value before or after the change.
   * - Two retire pipes with chunks of one collective in one cycle
     - The merge cache adds both. No acknowledgement is lost.
   * - All 1,024 tags outstanding
     - The grant loop makes no grant until a tag is freed. Nothing is lost.
