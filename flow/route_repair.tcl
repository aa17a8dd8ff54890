# ----------------------------------------------------------------------------
# route_repair.tcl    Setup repair on extracted parasitics after routing, and wire edits
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set swaps_file $::env(RESULTS_DIR)/5_3_swaps.txt

# Extraction leaves its own state in the database, and a routed database
# written after it streamed to a GDS with M2 line ends cut short at 19,331
# vias (run r10). The swaps are made in this session on the extracted copy,
# and applied to a fresh copy in a second session, which also places fill.
if {$::env(REPAIR_STEP) eq "fill"} {
  set db [ord::get_db]
  set swaps [open $swaps_file]
  set count 0
  while {[gets $swaps line] >= 0} {
    if {$count == 0} {
      # swapMaster crashes the global router (GRT addDirtyNet) unless its
      # incremental mode is on
      global_route -start_incremental
    }
    lassign $line name master
    [$block findInst $name] swapMaster [$db findMaster $master]
    incr count
  }
  close $swaps
  puts "route repair: $count threshold-voltage swaps applied"

  # Wire edits where the router's own rule check finds what its last
  # iteration did not (flow/route_eco.txt)
  source $::env(CSCHED_ROOT)/flow/route_eco.tcl
  route_eco $::env(CSCHED_ROOT)/flow/route_eco.txt $::env(RESULTS_DIR)

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
  exit
}

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Extraction
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap

# swapMaster crashes the global router (GRT addDirtyNet) unless its
# incremental mode is on
global_route -start_incremental
estimate_parasitics -placement

# The kit has one extraction rule set, read at both corners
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
# Threshold-voltage swaps
# ============================================================================

# A swap between flavors keeps the cell's footprint and pins, so the routing
# stands as it is. Repair with new cells was tried on the routed database of
# run r08: the incremental detailed route that it needs reran its first
# iteration over the whole block, with 1.5 million markers at 30% and 37 GB,
# so slew and hold misses after routing are not repaired here.
repair_timing -verbose -setup \
  -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -repair_tns 100 \
  -sequence vt_swap
report_state "after threshold-voltage swaps"

set swaps [open $swaps_file w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} {
    puts $swaps [list [$inst getName] $master]
  }
}
close $swaps
