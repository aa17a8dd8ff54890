# ----------------------------------------------------------------------------
# clock_report.tcl    sched_clk insertion delay, skew and phases, one mode
# ----------------------------------------------------------------------------

set insertion_limit 350.0
set skew_limit      80.0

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

# Arrival in ps of the clock's rising (edge ^) or falling (edge v) edge at a
# pin, counted from that edge at the source, the latest for max and the
# earliest for min, or "" when the clock does not reach the pin. The path tags
# are internal to OpenSTA, so a tag that no longer parses stops the report
# instead of dropping the pin.
proc edge_arrival {pin clock side edge} {
  set vertex [lindex [$pin vertices] 0]
  set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
  set found ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) \((clock prop|genclk|clock ideal)\)} \
              $tag -> tag_clock tag_edge kind]} {
        $paths finish
        fail "cannot parse path tag at [get_full_name $pin]: $tag"
      }
      if {$tag_clock ne $clock || $tag_edge ne $edge || $kind ne "clock prop"} {
        continue
      }
      set time [expr {([$path arrival] - $edge_time) * 1e12}]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

proc rise_arrival {pin clock side} {
  return [edge_arrival $pin $clock $side ^]
}

# ============================================================================
# Inputs
# ============================================================================

set mode     [setting CLOCK_MODE]
set corner   [setting CLOCK_CORNER]
set database [setting CLOCK_ODB]
set report   [setting CLOCK_REPORT]
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

set mux_inputs {
  full    {clk_full    u_clocking.u_full_gate.u_icg/CLK}
  reduced {clk_reduced u_clocking.u_reduced_gate.u_icg/CLK}
}
if {![dict exists $mux_inputs $mode]} {
  fail "mode $mode is neither full nor reduced"
}
lassign [dict get $mux_inputs $mode] source_clock mux_pin_name

if {$corner ni {slow fast}} {
  fail "corner $corner is neither slow nor fast"
}
set libraries [setting [string toupper $corner]_LIB_FILES]

set sdc [file normalize [file join [file dirname [info script]] .. constraints csched_$mode.sdc]]
foreach input [list $database $sdc {*}$libraries {*}$spef] {
  if {![file readable $input]} {
    fail "cannot read $input"
  }
}

# ============================================================================
# Design and constraints
# ============================================================================

foreach library $libraries {
  read_liberty $library
}
read_db $database

# A what-if swaps the masters of named instances before timing (a pattern and
# a master per pair), to judge a clock tree change on the routed parasitics.
# The database on disk is not changed, and the report says it is a what-if.
set swaps [expr {[info exists ::env(CLOCK_SWAPS)] ? $::env(CLOCK_SWAPS) : ""}]
if {[llength $swaps] % 2} {
  fail "CLOCK_SWAPS is not pairs of pattern and master: $swaps"
}
set swapped {}
foreach {pattern master_name} $swaps {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "what-if master $master_name not found"
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      if {![$inst swapMaster $master]} {
        fail "what-if cannot swap [$inst getName] to $master_name"
      }
      incr count
    }
  }
  if {!$count} {
    fail "what-if pattern $pattern matches no instance"
  }
  lappend swapped "$pattern to $master_name ($count)"
}

# The mode SDC propagates every clock once the tree is built
set ::clock_tree_built 1
read_sdc $sdc

# ============================================================================
# Parasitics
# ============================================================================

if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} else {
  source [setting PLATFORM_DIR]/setRC.tcl
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global-route estimate"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
}

sta::find_timing

# ============================================================================
# Sinks
# ============================================================================

set mux_pin [get_pins -quiet $mux_pin_name]
if {$mux_pin eq ""} {
  fail "mux input $mux_pin_name is missing"
}
set mux_early [rise_arrival $mux_pin $source_clock min]
set mux_late  [rise_arrival $mux_pin $source_clock max]
if {$mux_early eq "" || $mux_late eq ""} {
  fail "$source_clock does not reach $mux_pin_name"
}

# all_registers gives one clock pin of a macro, so the macros' clock pins are
# collected from their Liberty instead
set sinks {}
foreach pin [all_registers -clock sched_clk -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] $pin
      dict set macros [get_full_name $pin] 1
    }
  }
}
if {![dict size $macros]} {
  fail "no macro clock pin found"
}

# ============================================================================
# Latencies
# ============================================================================

set groups {registers {} macros {}}
set latencies {}
set leaf_nets {}
set unreached {}
set earliest {"" 1e30}
set latest   {"" -1e30}
set late_insertion -1e30
set longest_fall  {"" -1e30}
set shortest_fall {"" 1e30}
dict for {name pin} $sinks {
  dict set leaf_nets [get_full_name [get_nets -of_objects $pin]] 1
  set early [rise_arrival $pin sched_clk min]
  set late  [rise_arrival $pin sched_clk max]
  set fall_early [edge_arrival $pin sched_clk min v]
  set fall_late  [edge_arrival $pin sched_clk max v]
  if {$early eq "" || $late eq "" || $fall_early eq "" || $fall_late eq ""} {
    lappend unreached $name
    continue
  }

  # The high phase grows by as much as the falling edge arrives later than
  # the rising one, midway between early and late as for the latency
  set distortion [expr {($fall_early + $fall_late - $early - $late) / 2}]
  if {$distortion > [lindex $longest_fall 1]} {
    set longest_fall [list $name $distortion]
  }
  if {$distortion < [lindex $shortest_fall 1]} {
    set shortest_fall [list $name $distortion]
  }

  # Midway between early and late, as sign-off reads clock latency, so the
  # OCV derates do not count as insertion
  set latency [expr {($early + $late - $mux_early - $mux_late) / 2}]
  set late_insertion [expr {max($late_insertion, $late - $mux_late)}]
  dict lappend groups [expr {[dict exists $macros $name] ? "macros" : "registers"}] $latency
  dict set latencies $name $latency
  if {$latency < [lindex $earliest 1]} {
    set earliest [list $name $latency]
  }
  if {$latency > [lindex $latest 1]} {
    set latest [list $name $latency]
  }
}
dict set groups all [concat [dict get $groups registers] [dict get $groups macros]]

# Trunk columns and branch sinks
set block [ord::get_db_block]
set net_columns {}
set branch_nets {}
foreach net_name [dict keys $leaf_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "clock net $net_name is not in the database"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      dict set branch_nets $net_name 1
    }
  }
  set column ""
  for {set depth 0} {$depth < 32 && $column eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      break
    }
    if {[string match clock_tap_* [$driver getName]]} {
      set column [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$column eq ""} {
    fail "clock net $net_name does not reach a trunk tap"
  }
  dict set net_columns $net_name $column
}
set columns {}
set branch_sinks {}
dict for {name pin} $sinks {
  if {[lsearch -exact $unreached $name] >= 0} {
    continue
  }
  set net_name [get_full_name [get_nets -of_objects $pin]]
  dict lappend columns [dict get $net_columns $net_name] [dict get $latencies $name]
  if {[dict exists $branch_nets $net_name]} {
    lappend branch_sinks [list $name [dict get $latencies $name] $net_name]
  }
}

foreach group {registers macros} {
  if {![llength [dict get $groups $group]]} {
    fail "sched_clk reaches no $group"
  }
}

# ============================================================================
# Report
# ============================================================================

set insertion [lindex $latest 1]
set skew      [expr {[lindex $latest 1] - [lindex $earliest 1]}]
set insertion_verdict [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}]
set skew_verdict      [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
set verdict [expr {$insertion_verdict eq "PASS" && $skew_verdict eq "PASS" && ![llength $unreached] ? "PASS" : "FAIL"}]

set lines {}
lappend lines "sched_clk, mode $mode, corner $corner"
lappend lines "database    [file tail $database]"
if {[llength $swapped]} {
  lappend lines "WHAT-IF     masters swapped in memory, not a layout: [join $swapped {, }]"
}
lappend lines "parasitics  $parasitics"
lappend lines "leaf nets   [dict size $leaf_nets]"
lappend lines "origin      $mux_pin_name ($source_clock at [format %.1f [expr {($mux_early + $mux_late) / 2}]] ps)"
lappend lines "latency     rising edge, midway between early and late arrival"
lappend lines ""
lappend lines [format "%-10s %7s %9s %9s %9s" sinks count "min ps" "mean ps" "max ps"]
foreach group {registers macros all} {
  set values [dict get $groups $group]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend lines [format "%-10s %7d %9.1f %9.1f %9.1f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
lappend lines ""
lappend lines [format "%-16s %7s %9s %9s %9s" column count "min ps" "mean ps" "max ps"]
foreach column [lsort -dictionary [dict keys $columns]] {
  set values [dict get $columns $column]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend lines [format "%-16s %7d %9.1f %9.1f %9.1f" $column [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
lappend lines ""
lappend lines [format "%-10s %9d  sinks on a net that also feeds tree buffers" branch [llength $branch_sinks]]
foreach item [lrange [lsort -real -index 1 $branch_sinks] 0 9] {
  lassign $item name latency net_name
  lappend lines [format "%-10s %9.1f ps  %s on %s" "" $latency $name $net_name]
}
lappend lines ""
lappend lines [format "%-10s %9.1f ps  %s" earliest [lindex $earliest 1] [lindex $earliest 0]]
lappend lines [format "%-10s %9.1f ps  %s" latest [lindex $latest 1] [lindex $latest 0]]
lappend lines [format "%-10s %9.1f ps  late arrival with the SDC's derates, for information" \
  "late" $late_insertion]
set period [expr {[[sta::find_clock sched_clk] period] * 1e12}]
set high_time [expr {([[sta::find_clock sched_clk] time fall] - [[sta::find_clock sched_clk] time rise]) * 1e12}]
lappend lines [format "%-10s %9.1f ps  %s (falling edge %+.1f ps against rising, for information)" \
  "high" [expr {$high_time + [lindex $shortest_fall 1]}] [lindex $shortest_fall 0] [lindex $shortest_fall 1]]
lappend lines [format "%-10s %9.1f ps  %s (falling edge %+.1f ps against rising, for information)" \
  "low" [expr {$period - $high_time - [lindex $longest_fall 1]}] [lindex $longest_fall 0] [lindex $longest_fall 1]]
lappend lines [format "%-10s %9d" unreached [llength $unreached]]
foreach name [lrange $unreached 0 9] {
  lappend lines "           $name"
}
lappend lines ""
lappend lines [format "%-10s %9s %9s  %s" check "ps" "limit" verdict]
lappend lines [format "%-10s %9.1f %9.1f  %s" insertion $insertion $insertion_limit $insertion_verdict]
lappend lines [format "%-10s %9.1f %9.1f  %s" skew $skew $skew_limit $skew_verdict]
lappend lines ""
lappend lines [format "RESULT %s %s insertion %.1f skew %.1f sinks %d unreached %d %s" \
  $mode $corner $insertion $skew [dict size $sinks] [llength $unreached] $verdict]
lappend lines [format "PHASES %s %s high %.1f low %.1f" $mode $corner \
  [expr {$high_time + [lindex $shortest_fall 1]}] [expr {$period - $high_time - [lindex $longest_fall 1]}]]

set text [join $lines "\n"]
puts $text

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel $text
close $channel

exit [expr {$verdict eq "PASS" ? 0 : 1}]
