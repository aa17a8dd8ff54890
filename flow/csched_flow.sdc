# ----------------------------------------------------------------------------
# csched_flow.sdc    Full-rate constraints with scan controls free
# ----------------------------------------------------------------------------

source $::env(CSCHED_ROOT)/constraints/csched_full.sdc

# ============================================================================
# Scan controls
# ============================================================================

# scan_en and test_mode are left free so that the flow times and repairs the
# shift paths (SI) and the reset bypass together with the functional ones.
# Sign-off holds them constant by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# Both are static between tester patterns and reach every flop. They are
# bounded by half a scan_clk period, as the shift budget of every port, in
# place of a full-rate cycle that no static control needs. The bound ends on
# captured data only, because test_mode also selects the clock roots.
set_input_delay {*}$sched_edge 0 [get_ports {scan_en test_mode}]
set_max_delay   5000 -ignore_clock_latency -from [get_ports {scan_en test_mode}] \
  -to [get_clocks {sched_clk pclk}]

# Scan data is timed at full rate, which covers shift at scan_clk
set scan_budget 625

set_input_delay  {*}$sched_edge -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$sched_edge -min 0            [get_ports scan_in*]
set_output_delay {*}$sched_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$sched_edge -min 0            [get_ports scan_out*]

# ============================================================================
# Asynchronous pins
# ============================================================================

# Each asynchronous pin gets an input delay on the clock of its first
# synchronizer stage, so that the flow's unconstrained-endpoint check sees its
# path. The mode SDC's set_max_delay still sets the bound.
set_input_delay 0 -clock clk_reduced [get_ports rate_sel]
set_input_delay 0 -clock sched_clk   [get_ports rst_n]
set_input_delay 0 -clock pclk        [get_ports rst_n] -add_delay
set_input_delay 0 -clock pclk        [get_ports presetn]
