# ----------------------------------------------------------------------------
# place.tcl    Global placement, repair and detailed placement
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set step $::env(PLACE_STEP)
load_design [expr {$step eq "global" ? "2_floorplan.odb" : "3_2_place_scan.odb"}] 2_floorplan.sdc

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Scan flops are barred from mapping only, so sizing may still use their drives
unset_dont_use [get_lib_cells */SDFH*]

# ============================================================================
# Checks
# ============================================================================

# Macros stay inside the core, on the manufacturing grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
          || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 22 "macro [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 23 "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $boxes {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] \
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        utl::error FLW 24 "macro [$inst getName] overlaps another macro"
      }
    }
    lappend boxes $box
  }
}

# Every supply pin is on its net, new port and repair buffers included
proc check_supplies {} {
  global_connect
  set open_supplies 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
      }
    }
  }
  if {$open_supplies > 0} {
    utl::error FLW 25 "$open_supplies supply pins are unconnected"
  }
}

# ============================================================================
# Global placement
# ============================================================================

if {$step eq "global"} {
  buffer_ports

  # Timing-driven placement rebuffers the whole netlist on one thread here
  # (about an hour at this size), so timing is left to the repair that follows
  global_placement \
    -density $::env(PLACE_DENSITY) \
    -routability_driven

  check_macros
  check_supplies

  estimate_parasitics -placement
  report_design_area
  orfs_write_db $::env(RESULTS_DIR)/3_1_place_gp.odb
  exit
}

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement

repair_design

repair_timing -setup \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns   $::env(TNS_END_PERCENT) \
  -skip_last_gasp

# ============================================================================
# Detailed placement
# ============================================================================

# optimize_mirroring is left out: from the same input it flipped one to two
# cells differently in each clean run (runs r11 to r15), and the layouts of
# runs r11 and r12 parted from the clock tree on
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement -verbose

check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Results
# ============================================================================

orfs_write_db  $::env(RESULTS_DIR)/3_3_place_dp.odb
orfs_write_db  $::env(RESULTS_DIR)/3_place.odb
orfs_write_sdc $::env(RESULTS_DIR)/3_place.sdc

# ============================================================================
# Reports
# ============================================================================

# Legalization moved the cells since the repair estimated its parasitics
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_design_area
report_wns > $reports/3_place_wns.txt
report_tns > $reports/3_place_tns.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format end > $reports/3_place_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.txt
