# ----------------------------------------------------------------------------
# eco.tcl    Routed-database repair of the trunk wires
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ============================================================================
# Trunk rule
# ============================================================================

# The trunk nets were routed at double width, and their M5 jogs under vias
# broke the rectangle-only rule on M5. They take a rule of double spacing
# only and are routed again, with every other wire kept.
create_ndr -name clock_trunk_spacing -spacing {*2}

global_route -start_incremental
set rerouted 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    continue
  }
  assign_ndr -ndr clock_trunk_spacing -net [$net getName]
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
if {$rerouted == 0} {
  utl::error FLW 50 "no net carries the clock_trunk rule"
}
puts "eco: $rerouted trunk nets routed again"
global_route -end_incremental

# ============================================================================
# Detailed routing
# ============================================================================

detailed_route \
  -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1

if {![design_is_routed]} {
  utl::error FLW 51 "the design has unrouted nets after the repair"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
