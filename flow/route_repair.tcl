# ----------------------------------------------------------------------------
# route_repair.tcl    Repair on extracted parasitics after detailed routing
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]


# ============================================================================
# Extraction
# ============================================================================

# The kit has one extraction rule set, read at both corners. Placement
# estimates come first, so that nets the repair changes are estimated from
# their placement rather than from wire load models (EST-0027).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc report_state {label} {
  puts "route repair: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "routed, extracted"

# ============================================================================
# Repair
# ============================================================================

# Cells are recorded by master and location, so that only nets of new,
# resized or moved cells lose their wires
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Nets that keep their wires keep their extracted parasitics until the
# second extraction
repair_design -verbose \
  -slew_margin $::env(ROUTE_SLEW_MARGIN) \
  -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -verbose -setup \
  -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -repair_tns 100
repair_timing -verbose -hold \
  -setup_margin 0 \
  -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -repair_tns 100

# Unchanged cells are locked, so that legalization moves only new and
# resized ones
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend changed $inst
  }
}

set rewired 0
foreach inst [lsort -unique $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "route repair: [llength [lsort -unique $changed]] cells changed, $rewired nets lose their wires"

global_route -end_incremental

# ============================================================================
# Incremental detailed routing
# ============================================================================

detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1

if {![design_is_routed]} {
  utl::error FLW 51 "the design has unrouted nets after the repair"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_repair_antennas.log

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_state "repaired, routed again, extracted"

# ============================================================================
# Fill
# ============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
