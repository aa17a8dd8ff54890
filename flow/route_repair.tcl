# ----------------------------------------------------------------------------
# route_repair.tcl    Repair on extracted parasitics after routing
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
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 61 "[file tail $swaps_file] names $name, which is not in the database"
    }
    $inst swapMaster [$db findMaster $master]
    incr count
  }
  close $swaps
  puts "route repair: $count master changes applied"

  # A larger drive leaves its footprint, so detailed placement makes room and
  # the nets of every cell that changed size or moved are routed again
  set changed {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getWidth]]
  }
  if {$count} {
    set swaps [open $swaps_file]
    while {[gets $swaps line] >= 0} {
      lassign $line name master old_width
      if {$old_width != [[[$block findInst $name] getMaster] getWidth]} {
        lappend changed $name
      }
    }
    close $swaps
  }
  if {[llength $changed]} {
    detailed_placement
    set nets {}
    foreach inst [$block getInsts] {
      if {[list {*}[$inst getLocation] [[$inst getMaster] getWidth]] ne [dict get $places [$inst getName]]
          || [$inst getName] in $changed} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
          }
        }
      }
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route repair: [llength $changed] cells resized, [llength $nets] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
  }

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
# Setup by threshold-voltage swaps
# ============================================================================

# A swap between flavors keeps the cell's footprint and pins, so the routing
# stands as it is
repair_timing -verbose -setup \
  -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -repair_tns 100 \
  -sequence vt_swap
report_state "after setup swaps"

# ============================================================================
# Slew and capacitance
# ============================================================================

# Flavors from slow to fast, as the master name's last field
set flavors {R L SL}

proc flavor_master {master step} {
  global flavors
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem flavor]} {
    return ""
  }
  set index [expr {[lsearch -exact $flavors $flavor] + $step}]
  if {$index < 0 || $index >= [llength $flavors]} {
    return ""
  }
  set name $stem[lindex $flavors $index]
  return [expr {[[ord::get_db] findMaster $name] eq "NULL" ? "" : $name}]
}

# The next larger drive of the same function and flavor that may be used
proc larger_master {master} {
  if {![regexp {^(.*?x)([0-9p]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> stem drive fast flavor]} {
    return ""
  }
  set size [string map {p .} $drive]
  set best ""
  foreach cell [get_lib_cells */${stem}*${flavor}] {
    set name [get_name $cell]
    if {![regexp {^(.*?x)([0-9p]+)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> other_stem other_drive]} {
      continue
    }
    set other_size [string map {p .} $other_drive]
    if {$other_stem ne $stem || $other_size <= $size} {
      continue
    }
    if {![get_property $cell dont_use] && ($best eq "" || $other_size < $best_size)} {
      set best $name
      set best_size $other_size
    }
  }
  return $best
}

# Pins and ports over the slew or capacitance limits, on delays computed
# afresh. Incremental timing after several swaps in one round read setup at
# -281 ps on run r17's layout, where delays computed afresh read +17 ps.
proc electrical_violators {} {
  sta::delays_invalid
  set report [file join $::env(RESULTS_DIR) 5_3_electrical.rpt]
  report_check_types -max_slew -max_capacitance -violators > $report
  set channel [open $report]
  set pins {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
      lappend pins $name
    }
  }
  close $channel
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$count && ![llength $pins]} {
    utl::error FLW 65 "$count slew or capacitance violations, but none could be read from [file tail $report]"
  }
  return [lsort -unique $pins]
}

# The net of a pin or port, or "" for none
proc pin_net {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return ""
  }
  set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# The instance that drives the net of a pin or port, or "" for none
proc net_driver {name} {
  set net [pin_net $name]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $driver]]
}

# The limits less a margin, for extraction differences between this session
# and sign-off's
set_max_transition $::env(ROUTE_SLEW_LIMIT) [current_design]

# A faster flavor first, as it keeps the routing. A driver that is already
# the fastest is sized up, and the fill step then reroutes its nets.
set unfixed {}
for {set round 1} {$round <= 4} {incr round} {
  set drivers [dict create]
  foreach pin [electrical_violators] {
    set name [net_driver $pin]
    if {$name eq ""} {
      lappend unfixed "$pin (no driving cell)"
    } else {
      dict set drivers $name $pin
    }
  }
  puts "route repair: electrical round $round, [dict size $drivers] drivers"
  if {![dict size $drivers]} {
    break
  }
  dict for {name pin} $drivers {
    set master [get_name [get_lib_cells -of_objects [get_cells $name]]]
    set better [flavor_master $master 1]
    if {$better eq ""} {
      set better [larger_master $master]
    }
    if {$better eq ""} {
      lappend unfixed "$name ($master) at $pin"
      continue
    }
    puts "route repair: $name $master -> $better for $pin"
    replace_cell $name $better
  }
}
set violators [electrical_violators]
report_state "after electrical repair"
if {[llength $violators]} {
  set without [expr {[llength $unfixed] ? "; no better cell for [lsort -unique $unfixed]" : ""}]
  utl::error FLW 60 "[llength $violators] pins over the slew or capacitance limits after\
    repair, such as [lrange $violators 0 9]$without"
}

# ============================================================================
# Hold by threshold-voltage swaps
# ============================================================================

# On a hold path below the margin, the data cell with the most setup slack
# takes the next slower flavor, while setup keeps its own margin. Flops are
# the last resort: with RVT scan flops everywhere, setup fell to -1,022 ps on
# run r15's layout. The kit's time unit, and so this session's, is the
# picosecond.
set hold_margin  $::env(ROUTE_HOLD_MARGIN)
set setup_margin $::env(ROUTE_SETUP_MARGIN)
set slowed 0
set barred [dict create]
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin \
               -group_path_count 1000 -endpoint_path_count 1]
  puts "route repair: hold round $round, [llength $paths] endpoints under $hold_margin ps"
  if {![llength $paths]} {
    break
  }
  # Path objects are freed by any timing update, a slack query included, so
  # the paths' data cells are listed first and judged after
  set candidates {}
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        lappend cells [get_full_name $pin]
      }
    }
    lappend candidates $cells
  }
  # A flop is slowed only on a path with no data cell left to slow, and only
  # where its inputs keep 30 ps beyond the setup margin, since a slower flop
  # also needs more setup time
  set flop_room 30
  set chosen [dict create]
  foreach cells $candidates {
    set best ""
    set best_slack $setup_margin
    set flop ""
    set flop_slack $setup_margin
    foreach name $cells {
      set pin [get_pins $name]
      set cell [get_cells -of_objects $pin]
      set master [get_name [get_lib_cells -of_objects $cell]]
      set slower [flavor_master $master -1]
      if {$slower eq "" || [regexp {^(DHL|DLL|ICG|ASYNC|fake)} $master]
          || [dict exists $barred [get_full_name $cell]]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {![regexp {^(DFF|SDF)} $master]} {
        if {$slack > $best_slack} {
          set best [list [get_full_name $cell] $slower]
          set best_slack $slack
        }
        continue
      }
      set input_slack 1e9
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[file tail [get_full_name $input]] ne "CLK"} {
          set input_slack [expr {min($input_slack, [get_property $input slack_max])}]
        }
      }
      if {$slack > $flop_slack && $input_slack > $setup_margin + $flop_room} {
        set flop [list [get_full_name $cell] $slower]
        set flop_slack $slack
      }
    }
    if {$best ne ""} {
      dict set chosen {*}$best
    } elseif {$flop ne ""} {
      dict set chosen {*}$flop
    }
  }
  if {![dict size $chosen]} {
    break
  }
  set swapped [dict create]
  dict for {name slower} $chosen {
    dict set swapped $name [get_name [get_lib_cells -of_objects [get_cells $name]]]
    replace_cell $name $slower
  }

  # A slower flavor drives less and passes a slower edge on. A pin over a
  # limit sends back this round's swaps on its net and on the nets into its
  # driver, and the whole round if none is there. A cell sent back keeps its
  # flavor in later rounds.
  while {[llength [set violators [electrical_violators]]] && [dict size $swapped]} {
    set back {}
    foreach name $violators {
      set suspects {}
      set net [pin_net $name]
      if {$net ne ""} {
        set suspects [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]
      }
      set driver [net_driver $name]
      if {$driver ne ""} {
        set inputs [get_pins -quiet -of_objects [get_cells $driver] -filter "direction == input"]
        set input_pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects $inputs]]
        lappend suspects {*}[get_cells -quiet -of_objects $input_pins]
      }
      set found 0
      foreach cell $suspects {
        if {[dict exists $swapped [get_full_name $cell]]} {
          lappend back [get_full_name $cell]
          set found 1
        }
      }
      if {!$found} {
        puts "route repair: no swap of round $round beside $name, all [dict size $swapped] go back"
        set back [dict keys $swapped]
        break
      }
    }
    foreach name [lsort -unique $back] {
      puts "route repair: $name back to [dict get $swapped $name], a pin near it is over a limit"
      replace_cell $name [dict get $swapped $name]
      dict unset swapped $name
      dict set barred $name 1
    }
  }
  incr slowed [dict size $swapped]
  if {[llength $violators]} {
    break
  }
}
puts "route repair: $slowed hold swaps to slower flavors, [dict size $barred] sent back"

set violators [electrical_violators]
report_state "after hold swaps"
if {[llength $violators]} {
  utl::error FLW 64 "[llength $violators] pins over the slew or capacitance limits after the\
    hold swaps, such as [lrange $violators 0 9]"
}

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < 0} {
  utl::error FLW 62 "setup slack $setup_slack after repair"
}
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_slack < 0} {
  utl::error FLW 66 "hold slack $hold_slack after repair"
}

set swaps [open $swaps_file w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set old [dict get $masters [$inst getName]]
  if {$old ne $master} {
    puts $swaps [list [$inst getName] $master [[[ord::get_db] findMaster $old] getWidth]]
  }
}
close $swaps
