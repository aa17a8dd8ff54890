# ----------------------------------------------------------------------------
# csched_shift.sdc    Scan shift mode, every chain on scan_clk
# ----------------------------------------------------------------------------

set_units -time ps -capacitance fF

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ============================================================================
# Clocks
# ============================================================================

create_clock -name scan_clk    -period 10000 [get_ports scan_clk]
create_clock -name clk_full    -period  1250 [get_ports clk_full]
create_clock -name clk_reduced -period  2000 [get_ports clk_reduced]

# ============================================================================
# Test muxes
# ============================================================================

# Test muxes give both trees to scan_clk and scan flops take SI. The rate mux
# keeps running on its own sources behind the test mux, so neither its output
# nor pclk reaches a register in this mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Uncertainty
# ============================================================================

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]
set_clock_uncertainty -setup 40  [get_clocks clk_full]
set_clock_uncertainty -hold  10  [get_clocks clk_full]
set_clock_uncertainty -setup 60  [get_clocks clk_reduced]
set_clock_uncertainty -hold  10  [get_clocks clk_reduced]

# Propagated clocks after the tree
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load  4 [all_inputs]
set_load  4 [all_outputs]
set_load 10 [get_ports desc_*]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Macros with a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# ============================================================================
# Port budgets
# ============================================================================

# Every data port is held to half a scan_clk period on the tester side
# (study notes "DC学习(时序分析和命令)", section 实际情况).
source /opt/signoff/sdc.tcl

set scan_edge [at_mean_arrival scan_clk]

set shift_inputs [get_ports {rst_n presetn telem_* desc_valid desc_data grant_ready cmpl* scan_in*}]
set shift_inputs [concat $shift_inputs [get_ports -filter "direction == input" apb_*]]
set shift_outputs [all_outputs]

set_input_delay  {*}$scan_edge -max 5000 $shift_inputs
set_input_delay  {*}$scan_edge -min    0 $shift_inputs
set_output_delay {*}$scan_edge -max 5000 $shift_outputs
set_output_delay {*}$scan_edge -min    0 $shift_outputs

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# Every bound is one clk_full period of data path, clock latency aside
set crossing_bound 1250

# Rate mux handshake. Each gate enable is synchronized on the other side's
# clock, so these paths end on synchronizer first stages. The bound keeps the
# break-before-make handshake inside one cycle of either source, and hold
# against an unrelated edge means nothing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_full]    -to [get_clocks clk_reduced]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reduced] -to [get_clocks clk_full]
set_false_path -hold                                -from [get_clocks clk_full]    -to [get_clocks clk_reduced]
set_false_path -hold                                -from [get_clocks clk_reduced] -to [get_clocks clk_full]

# rate_selected leaves the selection register on clk_reduced and reaches the
# CSR synchronizer, which scan_clk clocks here. The level is sampled at any
# phase, so the path is bounded, not timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reduced] -to [get_clocks scan_clk]
set_false_path -hold                                -from [get_clocks clk_reduced] -to [get_clocks scan_clk]

# rate_sel still enters the clk_reduced synchronizer of the selection
# register, which no scan clock reaches. It is bounded from the pin to the
# first stage, with no hold check against a clock it does not follow.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rate_sel]
set_false_path -hold                                -from [get_ports rate_sel]
