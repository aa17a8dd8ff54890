# ----------------------------------------------------------------------------
# views.tcl    Hand-off views from the final database
# ----------------------------------------------------------------------------

set step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : ""}]
if {$step ni {layout sdc model}} {
  utl::error FLW 40 "VIEWS_STEP must be layout, sdc or model, not '$step'"
}

set design   $::env(DESIGN_NAME)
set views    [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$::env(WORK_HOME)/handoff"}]
set database [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "$::env(RESULTS_DIR)/6_final.odb"}]
set run      [expr {[info exists ::env(VIEWS_RUN)] ? $::env(VIEWS_RUN) : "unrecorded"}]
set modes    {full reduced shift}
set corners  {slow fast}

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

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# ============================================================================
# Layout, netlist and parasitics
# ============================================================================

if {$step eq "layout"} {
  read_corner_liberty slow
  read_db $database
  set block [ord::get_db_block]

  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }

  # An early view from the tree stage has no GDS yet
  set gds [file rootname $database].gds
  if {[file readable $gds]} {
    file copy -force $gds $views/$design.gds
  } elseif {$routed} {
    utl::error FLW 48 "cannot read $gds beside the routed database"
  } else {
    utl::warn FLW 49 "[file tail $database] is not routed and has no GDS"
  }

  # Abstract
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # The top's M8 grid lands on the M7 supply straps, so every strap of the
  # database must stand in the abstract as a shape of its supply pin
  set lef   [read_text $views/$design.lef]
  set micron [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![regexp "\n  PIN $name\n(.*?)\n  END $name\n" $lef -> body]} {
      utl::error FLW 50 "$design.lef has no pin $name"
    }
    set shapes {}
    set layer ""
    foreach line [split $body \n] {
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        continue
      }
      if {$layer eq "M7" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        lappend shapes [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $micron)} }]
      }
    }
    set covered 0
    foreach strap $straps {
      lassign $strap left bottom right top
      foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        if {$x1 <= $left && $y1 <= $bottom && $x2 >= $right && $y2 >= $top} {
          incr covered
          break
        }
      }
    }
    puts [format "%-4s %3d M7 straps %3d in the LEF pin %3d M7 pin shapes" \
            $name [llength $straps] $covered [llength $shapes]]
    if {![llength $straps] || $covered < [llength $straps]} {
      utl::error FLW 51 "$design.lef pin $name misses [expr {[llength $straps] - $covered}] of [llength $straps] M7 straps"
    }
  }

  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/$design.v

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
  exit
}

# ============================================================================
# One mode at one corner
# ============================================================================

set mode   [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : ""}]
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
if {$mode ni $modes || $corner ni $corners} {
  utl::error FLW 44 "no view for mode '$mode' at corner '$corner'"
}

set standalone $views/${design}_${mode}_$corner.sdc
set model_sdc  $::env(OBJECTS_DIR)/views_${mode}_$corner.sdc

read_corner_liberty $corner
read_db $database
read_spef $views/${design}_$corner.spef
set ::clock_tree_built 1

# ============================================================================
# Standalone SDC and model SDC
# ============================================================================

if {$step eq "sdc"} {
  set mode_sdc $::env(CSCHED_ROOT)/constraints/${design}_$mode.sdc
  read_sdc $mode_sdc
  set text [read_text $mode_sdc]

  # Reference registers. A -max input delay counts from the latest arrival at
  # the reference register and a -min one from the earliest; an output delay
  # takes the other one, as OpenSTA does with -reference_pin. Without the
  # reference pin, OpenSTA counts a port delay of a generated clock from that
  # clock's arrival at its own source pin, so the arrival there is taken off.
  proc rise_arrival {pin clock side} {
    set vertex [lindex [$pin vertices] 0]
    set edge_time [[sta::find_clock $clock] time rise]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> tag_clock]} {
        continue
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
      if {$tag_clock eq $clock && ($found eq "" || ($side eq "max" ? $time > $found : $time < $found))} {
        set found $time
      }
    }
    $paths finish
    return $found
  }

  set offsets {}
  foreach {-> variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      utl::error FLW 52 "at_mean_arrival $clock gave no reference register on [file tail $database]"
    }
    set pin [lindex $words [expr {$index + 1}]]
    set offset [dict create clock $clock pin [get_full_name $pin]]
    foreach side {max min} name {late early} {
      set reference [rise_arrival $pin $clock $side]
      set source 0.0
      set clock_object [sta::find_clock $clock]
      if {[$clock_object is_generated]} {
        set source [rise_arrival [lindex [$clock_object sources] 0] $clock $side]
      }
      if {$reference eq "" || $source eq ""} {
        utl::error FLW 53 "no propagated $clock arrival at [get_full_name $pin] or at its source"
      }
      dict set offset $name [expr {$reference - $source}]
      dict set offset ${name}_register $reference
    }
    dict set offsets $variable $offset
  }
  if {![dict size $offsets]} {
    utl::error FLW 54 "[file tail $mode_sdc] calls no at_mean_arrival"
  }

  set commit [exec git -C $::env(CSCHED_ROOT) rev-parse --short HEAD]
  if {[catch {exec git -C $::env(CSCHED_ROOT) diff-index --quiet HEAD --}]} {
    append commit " with local changes"
  }
  set description [dict get {full "Full rate" reduced "Reduced rate" shift "Scan shift"} $mode]
  set corner_name [dict get {slow SS fast FF} $corner]
  set ruler "# [string repeat - 76]"
  set header [list $ruler \
                "# [file tail $standalone]    $description at $corner_name, budgets resolved" \
                $ruler "" \
                "# Written by flow/views.tcl for run $run at commit $commit, from" \
                "# constraints/[file tail $mode_sdc] on [file tail $database] with the $corner corner alone." \
                "# Budgets count from the mean clock arrival at the registers. Each is" \
                "# resolved below into a number from the clock's edge at its source," \
                "# measured at the register nearest the mean, so the figures hold at" \
                "# this corner only." \
                "# The reference register's share of the tree is no longer credited as" \
                "# reconvergence, which makes port slack slightly smaller than sign-off's."]

  # Resolution of the mode SDC
  set numbers {}
  set lines {}
  set index 0
  foreach line [split [string trimright $text] \n] {
    incr index
    if {$index <= 3 && [regexp {^# (-{10,}|\S+\.sdc\s)} $line]} {
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+(-?[0-9.]+)\s*$} $line -> name value]} {
      dict set numbers $name $value
    }
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
      if {[file tail $sourced] ne "sdc.tcl"} {
        utl::error FLW 55 "[file tail $mode_sdc] sources $sourced"
      }
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival} $line -> variable]} {
      set offset [dict get $offsets $variable]
      lappend lines [format "# %s arrives at %s %.2f ps late and %.2f ps early" \
                       [dict get $offset clock] [dict get $offset pin] \
                       [dict get $offset late_register] [dict get $offset early_register]]
      if {[dict get $offset late] != [dict get $offset late_register]} {
        lappend lines [format "# and at its own source %.2f ps late and %.2f ps early, from which its port delays count" \
                         [expr {[dict get $offset late_register] - [dict get $offset late]}] \
                         [expr {[dict get $offset early_register] - [dict get $offset early]}]]
      }
      continue
    }
    if {[regexp {^(\s*)set\s+tree_built\s} $line -> indent]} {
      lappend lines "${indent}set tree_built 1"
      continue
    }
    if {[regexp {^(\s*set_(input|output)_delay\s+)\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s*(.*)$} \
           $line -> command direction variable side budget rest]} {
      if {![dict exists $offsets $variable]} {
        utl::error FLW 56 "cannot resolve \$$variable in: $line"
      }
      if {[regexp {^\$(\w+)$} $budget -> name] && [dict exists $numbers $name]} {
        set budget [dict get $numbers $name]
      }
      if {![string is double -strict $budget]} {
        utl::error FLW 57 "budget '$budget' is not a number in: $line"
      }
      set offset [dict get $offsets $variable]
      set from [expr {($direction eq "input") == ($side eq "-max") ? "late" : "early"}]
      set value [expr {$direction eq "input" ? $budget + [dict get $offset $from] : $budget - [dict get $offset $from]}]
      lappend lines [format "%s-clock %s %s %.2f %s" $command [dict get $offset clock] $side $value $rest]
      continue
    }
    if {![regexp {^\s*#} $line] && [regexp {at_mean_arrival|mean_clock_arrival|(^|\[)\s*(source|read_sdc|include)\s} $line]} {
      utl::error FLW 58 "cannot resolve: $line"
    }
    lappend lines $line
  }
  write_text $standalone [join [concat $header $lines] \n]\n

  # The model SDC differs from the standalone one in two ways.
  # write_timing_model keeps no arc of a generated clock on an inner pin, so
  # sched_clk is removed and its name given to its master on the source port.
  # An exception that then runs from that clock to itself (the rate-select
  # path in reduced rate) is dropped. The model would also count every
  # driving cell into its arcs, so each input gets the transition that its
  # driver gives here instead.
  set text [join $lines \n]\n
  set generated {create_generated_clock -name sched_clk(?:[^\n]*\\\n)*[^\n]*\n}
  if {[regexp -- $generated $text command]} {
    if {![regexp {\-master_clock (\w+)} $command -> master]} {
      utl::error FLW 45 "sched_clk has no master clock in [file tail $mode_sdc]"
    }
    regsub -- $generated $text {} text
    regsub -all {\msched_clk\M} $text $master text
    regsub -all -line {^.*-from \[get_clocks (\w+)\]\s+-to \[get_clocks \1\].*$} $text {} text
  } elseif {$mode ne "shift"} {
    utl::error FLW 45 "no generated sched_clk in [file tail $mode_sdc]"
  }

  set transitions {}
  foreach port [all_inputs] {
    foreach transition {rise fall} {
      foreach side {max min} {
        set slew [format %.1f [get_property $port slew_${side}_$transition]]
        dict lappend transitions "-$transition -$side $slew" [get_full_name $port]
      }
    }
  }
  set drive {}
  dict for {options names} $transitions {
    lappend drive "set_input_transition $options \[get_ports {$names}\]"
  }
  set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $text [string map {& \\& \\ \\\\} [join $drive \n]] text]
  if {$drivers != 1} {
    utl::error FLW 46 "expected one set_driving_cell in [file tail $mode_sdc], found $drivers"
  }
  write_text $model_sdc $text
  exit
}

# ============================================================================
# Timing model
# ============================================================================

if {![file readable $model_sdc]} {
  utl::error FLW 59 "cannot read $model_sdc, run VIEWS_STEP=sdc first"
}
read_sdc $model_sdc

set model     $views/${design}_${mode}_$corner.lib
set min_model $views/${design}_${mode}_${corner}_min.lib
set nominal   $::env(OBJECTS_DIR)/views_${mode}_${corner}_nominal.lib

# write_timing_model leaves the timing derates out, so its arcs are nominal.
# Each arc is moved back onto the derated timing: a setup or hold arc by the
# change in its port's slack when the derates are removed, a clock tree path
# by the change in the earliest or latest register clock arrival. A
# clock-to-output table is moved onto the derated arrival at the SDC's load,
# which also brings in the wire behind the output cell that the model leaves
# out. OpenSTA adds an output pin's own capacitance to the load it drives, so
# the table is read at the SDC's load plus that capacitance.
#
# write_timing_model has no early option, so the min model is made from the
# same nominal model. Its clock-to-output tables are moved onto the derated
# earliest arrival instead of the latest, and every other arc is as in the
# max model. A top reads it with read_liberty -min for its hold checks.
proc port_slacks {} {
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    foreach side {max min} {
      foreach transition {rise fall} {
        set slack [get_property $port slack_${side}_$transition]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          set slack 0.0
        }
        dict set slacks [get_full_name $port] $side $transition $slack
      }
    }
  }
  return $slacks
}

proc output_arrivals {} {
  set arrivals {}
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach side {max min} {
      foreach transition {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
        if {$path ne "NULL"} {
          dict set arrivals [get_full_name $port] $side $transition [sta::time_sta_ui [$path arrival]]
        }
      }
    }
    dict set arrivals [get_full_name $port] load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  }
  return $arrivals
}

proc interpolate {index values point} {
  set segment 0
  while {$segment < [llength $index] - 2 && $point > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $index $segment [expr {$segment + 1}]] low high
  lassign [lrange $values $segment [expr {$segment + 1}]] first second
  return [expr {$first + ($second - $first) * ($point - $low) / ($high - $low)}]
}

proc tree_extremes {} {
  set extremes {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge]} {
            continue
          }
          set edge [expr {$edge eq "^" ? "rise" : "fall"}]
          set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
          if {![dict exists $extremes $clock $edge $side]
              || ($side eq "max" ? $time > [dict get $extremes $clock $edge $side]
                                  : $time < [dict get $extremes $clock $edge $side])} {
            dict set extremes $clock $edge $side $time
          }
        }
        $paths finish
      }
    }
  }
  return $extremes
}

# The derated figures are read before the model is written. Arrivals read
# after it were off by up to 14 ps at the outputs.
set derated_slacks [port_slacks]
set derated_tree   [tree_extremes]
set arrivals       [output_arrivals]
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $nominal
unset_timing_derate
set nominal_slacks [port_slacks]
set nominal_tree   [tree_extremes]

set port_clocks {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set port_clocks [get_full_name $source] [get_name $clock]
  }
}

set nominal_text [read_text $nominal]
foreach analysis {max min} path [list $model $min_model] {
  set moved {}
  set text {}
  set pin ""
  set kind ""
  set table ""
  foreach line [split $nominal_text \n] {
    if {[regexp {^library\s*\((\w+)\)\s*\{} $line -> library] && $analysis eq "min"} {
      set line "library (${library}_min) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set kind ""
      set pin_load 0.0
    } elseif {[regexp {^\s*capacitance\s*:\s*([-+0-9.eE]+)\s*;} $line -> pin_load]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> kind]} {
    } elseif {[regexp {^\s*(\w+)\((?:\w+)?\)\s*\{} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
      set index [lmap value [split $index ,] { string trim $value }]
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head values tail]} {
      set transition [expr {[string match *rise* $table] ? "rise" : "fall"}]
      set shift 0.0
      switch -glob -- "$kind $table" {
        "setup_rising *_constraint" {
          set shift [expr {[dict get $nominal_slacks $pin max $transition] - [dict get $derated_slacks $pin max $transition]}]
        }
        "rising_edge cell_*" {
          if {![dict exists $arrivals $pin $analysis $transition] || [llength $index] < 2} {
            utl::error FLW 62 "no $analysis arrival or load index for the $table table of $pin"
          }
          set nominal_delay [interpolate $index [lmap value [split $values ,] { string trim $value }] \
                               [expr {[dict get $arrivals $pin load] + $pin_load}]]
          set shift [expr {[dict get $arrivals $pin $analysis $transition] - $nominal_delay}]
        }
        "hold_rising *_constraint" {
          set shift [expr {[dict get $nominal_slacks $pin min $transition] - [dict get $derated_slacks $pin min $transition]}]
        }
        "min_clock_tree_path cell_*" -
        "max_clock_tree_path cell_*" {
          set side [string range $kind 0 2]
          set clock [dict get $port_clocks $pin]
          set shift [expr {[dict get $derated_tree $clock $transition $side] - [dict get $nominal_tree $clock $transition $side]}]
        }
        "rising_edge *_transition" {
        }
        default {
          utl::error FLW 60 "no derate correction for $kind $table of pin $pin"
        }
      }
      if {$shift != 0.0} {
        set values [join [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $shift}] }] ,]
        set line $head$values$tail
        dict lappend moved $kind $shift
      }
    } elseif {[regexp {^\s*values\(} $line]} {
      utl::error FLW 61 "[file tail $nominal] has a table on several lines: $line"
    }
    lappend text $line
  }
  if {$analysis eq "min" && ![regexp {^library \(\w+_min\)} [lindex $text 0]]} {
    utl::error FLW 63 "[file tail $nominal] does not begin with its library name"
  }
  write_text $path [join $text \n]

  dict for {kind shifts} $moved {
    puts [format "%-26s %-20s %4d tables moved %+7.2f to %+7.2f ps" [file tail $path] $kind [llength $shifts] \
            [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
  }
}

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

foreach interface {telem_ cmpl desc_ grant_ apb_ scan_} {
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
