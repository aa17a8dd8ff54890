# ----------------------------------------------------------------------------
# views.tcl    Hand-off views from the final database
# ----------------------------------------------------------------------------

set step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : ""}]
if {$step ni {layout model}} {
  utl::error FLW 40 "VIEWS_STEP must be layout or model, not '$step'"
}

set design   $::env(DESIGN_NAME)
set views    $::env(WORK_HOME)/views
set database [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "$::env(RESULTS_DIR)/6_final.odb"}]
set modes    {full reduced shift}

if {![file readable $database]} {
  utl::error FLW 41 "cannot read $database"
}
file mkdir $views

proc read_corner_liberty {corner} {
  set libraries $::env([string toupper $corner]_LIB_FILES)
  if {![llength $libraries]} {
    utl::error FLW 42 "no Liberty for corner $corner"
  }
  foreach library $libraries {
    read_liberty $library
  }
}

# ============================================================================
# Layout, netlist, parasitics and constraints
# ============================================================================

if {$step eq "layout"} {
  read_corner_liberty slow
  read_db $database

  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/$design.v

  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }

  # The kit has one extraction rule set, so both corners get the same SPEF.
  # An unrouted source (an early view from the tree stage) gets placement
  # estimates, which need the clocks to tell clock nets apart.
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/${design}_slow.spef
    file delete $design.totCap
  } else {
    utl::warn FLW 43 "[file tail $database] is not routed, writing placement estimates as SPEF"
    set ::clock_tree_built 1
    read_sdc $::env(CSCHED_ROOT)/constraints/${design}_full.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $views/${design}_slow.spef
  }
  file copy -force $views/${design}_slow.spef $views/${design}_fast.spef

  foreach mode $modes {
    file copy -force $::env(CSCHED_ROOT)/constraints/${design}_$mode.sdc $views/
  }
  exit
}

# ============================================================================
# Timing model of one functional mode at one corner
# ============================================================================

set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
if {$mode ni {full reduced} || $corner ni {slow fast}} {
  utl::error FLW 44 "no timing model for mode '$mode' at corner '$corner'"
}

read_corner_liberty $corner
read_db $database
read_spef $views/${design}_$corner.spef

# The model SDC differs from the mode SDC in two ways. write_timing_model
# keeps no arc of a generated clock on an inner pin, so sched_clk is removed
# and its name given to its master on the source port. An exception that then
# runs from that clock to itself (the rate-select path in reduced rate) is
# dropped. The model would also count the clock ports' driving cell into every
# arc, so the driver is kept on data inputs only.
set sdc [open $::env(CSCHED_ROOT)/constraints/${design}_$mode.sdc]
set text [read $sdc]
close $sdc

set generated {create_generated_clock -name sched_clk(?:[^\n]*\\\n)*[^\n]*\n}
if {![regexp -- "$generated" $text command] || ![regexp {\-master_clock (\w+)} $command -> master]} {
  utl::error FLW 45 "no generated sched_clk with a master clock in ${design}_$mode.sdc"
}
regsub -- $generated $text {} text
regsub -all {\msched_clk\M} $text $master text
regsub -all -line {^.*-from \[get_clocks (\w+)\]\s+-to \[get_clocks \1\].*$} $text {} text

set drivers [regsub -all -line {^(\s*set_driving_cell\s.*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
if {$drivers == 0 || [regexp -line {^\s*set_driving_cell\s(?!.*-no_clocks)} $text]} {
  utl::error FLW 46 "cannot keep set_driving_cell off the clock ports of ${design}_$mode.sdc"
}

set model_sdc $::env(OBJECTS_DIR)/views_$mode.sdc
set sdc [open $model_sdc w]
puts -nonewline $sdc $text
close $sdc

set ::clock_tree_built 1
read_sdc $model_sdc

set model $views/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $model

# Interfaces without arcs
set timed {}
set pin ""
set channel [open $model]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[string match "*timing()*" $line]} {
    dict set timed $pin 1
  }
}
close $channel

foreach interface {telem_ cmpl desc_ grant_ apb_} {
  set ports [get_ports -quiet $interface*]
  set with_arcs 0
  foreach port $ports {
    incr with_arcs [dict exists $timed [get_full_name $port]]
  }
  puts [format "%-8s %4d ports %4d with arcs" $interface [llength $ports] $with_arcs]
  if {$with_arcs == 0} {
    utl::error FLW 47 "[file tail $model] has no arc on the $interface ports"
  }
}
