# ----------------------------------------------------------------------------
# csched_full.sdc    Full-rate mode, sched_clk from clk_full
# ----------------------------------------------------------------------------

set_units -time ps -capacitance fF

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ============================================================================
# Source clocks
# ============================================================================

create_clock -name clk_full    -period  1250 [get_ports clk_full]
create_clock -name clk_reduced -period  2000 [get_ports clk_reduced]
create_clock -name pclk        -period 10000 [get_ports pclk]

# ============================================================================
# Rate mux and test muxes
# ============================================================================

# sched_clk is clk_full as it leaves the rate mux OR. -combinational keeps the
# gate-enable flops out of its source latency, and the clock defined on this
# pin stops clk_reduced from reaching the scheduling registers.
create_generated_clock -name sched_clk -combinational \
    -source [get_ports clk_full] -master_clock clk_full -divide_by 1 \
    [get_pins u_clocking.u_rate_or.u_or/Y]

# The reduced gate's enable is held low, as it stands once a switch to full
# rate has settled, so the idle gate passes no clock and its enable check is
# dropped.
set_case_analysis 0 [get_pins u_clocking.u_reduced_gate.u_icg/ENA]

# Test muxes pass the functional roots and scan flops take D, as in mission mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Uncertainty
# ============================================================================

# Before the tree the 80 ps skew budget of sched_clk is carried as setup
# uncertainty (study notes "DC学习(时序分析和命令)", section 时钟约束命令).
set tree_skew [expr {$tree_built ? 0 : 80}]

set_clock_uncertainty -setup [expr {40 + $tree_skew}] [get_clocks sched_clk]
set_clock_uncertainty -hold  10                       [get_clocks sched_clk]
set_clock_uncertainty -setup 40                       [get_clocks clk_full]
set_clock_uncertainty -hold  10                       [get_clocks clk_full]
set_clock_uncertainty -setup 60                       [get_clocks clk_reduced]
set_clock_uncertainty -hold  10                       [get_clocks clk_reduced]
set_clock_uncertainty -setup 300                      [get_clocks pclk]
set_clock_uncertainty -hold  10                       [get_clocks pclk]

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

# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the ideal edge before it (study notes "DC学习(时序分析和命令)",
# section 实际情况).
source /opt/signoff/sdc.tcl

set sched_edge [at_mean_arrival sched_clk]
set apb_edge   [at_mean_arrival pclk]

# Telemetry and completions
set_input_delay  {*}$sched_edge -max  500 [get_ports {telem_* cmpl*}]
set_input_delay  {*}$sched_edge -min    0 [get_ports {telem_* cmpl*}]

# Grants
set_input_delay  {*}$sched_edge -max  560 [get_ports grant_ready]
set_input_delay  {*}$sched_edge -min    0 [get_ports grant_ready]
set_output_delay {*}$sched_edge -max  560 [get_ports {grant_valid grant_data}]
set_output_delay {*}$sched_edge -min    0 [get_ports {grant_valid grant_data}]

# Descriptors
set_input_delay  {*}$sched_edge -max  690 [get_ports {desc_valid desc_data}]
set_input_delay  {*}$sched_edge -min    0 [get_ports {desc_valid desc_data}]
set_output_delay {*}$sched_edge -max  690 [get_ports desc_ready]
set_output_delay {*}$sched_edge -min    0 [get_ports desc_ready]

# APB
set apb_inputs  [get_ports -filter "direction == input"  apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]

set_input_delay  {*}$apb_edge   -max 5000 $apb_inputs
set_input_delay  {*}$apb_edge   -min    0 $apb_inputs
set_output_delay {*}$apb_edge   -max 5000 $apb_outputs
set_output_delay {*}$apb_edge   -min    0 $apb_outputs

# Scan ports
# scan_in reaches only the scan flops' SI pins and scan_out is gated off by
# test_mode, so neither carries data in this mode. Both get half a period so
# the stitched netlist has no unconstrained port.
set scan_budget 625

set_input_delay  {*}$sched_edge -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$sched_edge -min 0            [get_ports scan_in*]
set_output_delay {*}$sched_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$sched_edge -min 0            [get_ports scan_out*]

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

# rate_selected leaves the selection register on clk_reduced and is
# synchronized in the CSR block before STATUS.RATE reads it. It is the only
# path from clk_reduced into sched_clk, so it is bounded, not timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reduced] -to [get_clocks sched_clk]
set_false_path -hold                                -from [get_clocks clk_reduced] -to [get_clocks sched_clk]

# APB crossing. The request and the acknowledge each pass a two-flop
# synchronizer, and address, write data, read data and error are held stable
# while their qualifier is up. The bound lets that data settle well before the
# synchronized qualifier is used.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk]      -to [get_clocks sched_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sched_clk] -to [get_clocks pclk]
set_false_path -hold                                -from [get_clocks pclk]      -to [get_clocks sched_clk]
set_false_path -hold                                -from [get_clocks sched_clk] -to [get_clocks pclk]

# Asynchronous pins. rate_sel enters the clk_reduced synchronizer of the
# selection register, rst_n the sched_clk reset synchronizer and the bridge's
# pin view, presetn the pclk reset synchronizer. Each is bounded from the pin
# to the first stage, with no hold check against a clock it does not follow.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rate_sel rst_n presetn}]
set_false_path -hold                                -from [get_ports {rate_sel rst_n presetn}] \
  -to [get_clocks {clk_full clk_reduced sched_clk pclk}]
