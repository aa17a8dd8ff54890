# ----------------------------------------------------------------------------
# check_liberty.tcl    Port timing of the block, one mode and corner
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

proc port_arrival {port transition side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::get_port_pin $port] vertices] 0] $transition $side]
  if {$path eq "NULL"} {
    fail "no arrival at port [get_full_name $port]"
  }
  return [ps [$path arrival]]
}

proc emit {args} {
  puts $::table [join $args \t]
}

proc role {end} {
  if {[$end is_path_delay]} {
    return bound
  }
  if {[$end is_output_delay]} {
    return [expr {[$end min_max] eq "max" ? "output_setup" : "output_hold"}]
  }
  if {[$end is_check]} {
    return [string map {" " _} [$end check_role]]
  }
  return other
}

# ============================================================================
# Session
# ============================================================================

set libraries [setting CHECK_LIBRARIES]
set database  [setting CHECK_ODB]
set spef      [setting CHECK_SPEF]
set sdc       [setting CHECK_SDC]
set output    [setting CHECK_TABLE]
set paths     [expr {[info exists ::env(CHECK_PATHS)] && $::env(CHECK_PATHS)}]

suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

set table [open $output.part w]

# Arrivals are read at vertices below, so the whole graph is timed first
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Port slack
# ============================================================================

foreach port [concat [all_inputs] [all_outputs]] {
  foreach side {max min} {
    foreach transition {rise fall} {
      emit slack [get_full_name $port] $side $transition [get_property $port slack_${side}_$transition]
      if {[get_property $port direction] eq "input"} {
        emit slew [get_full_name $port] $side $transition [get_property $port slew_${side}_$transition]
      }
    }
  }
}

if {!$paths} {
  close $table
  file rename -force $output.part $output
  puts "TABLE $output"
  exit
}

# ============================================================================
# Clocks
# ============================================================================

foreach clock [all_clocks] {
  set ports {}
  foreach source [$clock sources] {
    if {[$source is_top_level_port]} {
      lappend ports [get_full_name $source]
    }
  }
  emit clock [get_name $clock] [ps [$clock period]] [$clock is_generated] [join $ports ,]
  foreach name $ports {
    emit clock_port $name [get_name $clock] [port_arrival [get_ports $name] rise min] \
      [port_arrival [get_ports $name] rise max]
  }
}

# ============================================================================
# Input ports to registers
# ============================================================================

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# One worst path per endpoint, so every register behind a port is seen
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_from $port -path_delay min_max \
                -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_unconstrained]} {
        continue
      }
      set path  [$end path]
      set clock [$end target_clk]
      emit input $name $transition [role $end] [get_full_name [$path pin]] \
        [expr {$clock eq "NULL" ? "-" : [get_name $clock]}] \
        [ps [$end slack]] [ps [$end data_arrival_time]] [ps [[$path start_path] arrival]] \
        [ps [$end margin]] [ps [$end target_clk_delay]]
    }
  }
}

# ============================================================================
# Registers to output ports
# ============================================================================

foreach port [all_outputs] {
  set name [get_full_name $port]
  emit load $name [format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_to $port -path_delay min_max \
                -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_unconstrained]} {
        continue
      }
      set path  [$end path]
      set clock [get_property $end startpoint_clock]
      emit output $name $transition [role $end] [get_full_name [[$path start_path] pin]] \
        [expr {$clock in {NULL {}} ? "-" : [get_name $clock]}] \
        [ps [$end slack]] [ps [$end data_arrival_time]] [ps [[$path start_path] arrival]]
    }
  }
}

close $table
file rename -force $output.part $output
puts "TABLE $output"
