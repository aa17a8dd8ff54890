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

# Scan data is timed at full rate as well as at scan_clk below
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

# ============================================================================
# Shift clocking
# ============================================================================

# In shift, scan_clk reaches both trees through the test muxes. The flow
# times it beside the functional clocks, physically exclusive with them, so
# that hold repair sees the paths that are crossings in mission mode but
# same-clock in shift (the APB bridge into the CSR synchronizers, and APB
# outputs against the mean scan_clk arrival).
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_groups -physically_exclusive \
  -group [get_clocks scan_clk] \
  -group [get_clocks {clk_full clk_reduced sched_clk pclk}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]
if {$tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

# Port budgets of the shift mode, as the tester drives and samples them
set scan_edge     [at_mean_arrival scan_clk]
set shift_inputs  [get_ports {telem_* desc_valid desc_data grant_ready cmpl* scan_in*}]
set shift_inputs  [concat $shift_inputs $apb_inputs]

set_input_delay  {*}$scan_edge -max 5000 $shift_inputs -add_delay
set_input_delay  {*}$scan_edge -min    0 $shift_inputs -add_delay

# The tester holds both resets against scan_clk, as the shift SDC times them.
# Only their hold side is given here, so that the functional bound from the
# pin stays the only setup check (run r10 missed this hold by 84.5 ps).
set_input_delay  {*}$scan_edge -min    0 [get_ports {rst_n presetn}] -add_delay
set_output_delay {*}$scan_edge -max 5000 [all_outputs] -add_delay
set_output_delay {*}$scan_edge -min    0 [all_outputs] -add_delay
