# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, macros, pins and port-group regions
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb
source $::env(SET_RC_TCL)

# The flow SDC is read here, and later stages take its written copy. A
# constraint that matches nothing fails the run.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -inline {WARNING STA-\d+[^\n]*} $sdc_log]
if {[llength $unmatched] > 0} {
  utl::error FLW 2 "flow SDC: [llength $unmatched] warnings, first: [lindex $unmatched 0]"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# ============================================================================
# Area
# ============================================================================

set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area   [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]
set row_height [um [$tap_master getHeight]]
set site_width [um [[$tap_master getSite] getWidth]]

# Rows end at every macro halo, so a macro adds two endcaps to each row it cuts
set cell_area   0.0
set macro_area  0.0
set macro_rows  0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_rows [expr {$macro_rows + 2.0 * ([um [$master getHeight]] + 2.0 * $::env(MACRO_HALO)) / $row_height}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr plain_flops
  }
}

# Plain flops become scan flops after the floorplan, so size the core for them
set plain_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan_master  [$db findMaster $::env(SCAN_FLOP_MASTER)]
set scan_growth  [expr {$plain_flops * [um [expr {[$scan_master getWidth] - [$plain_master getWidth]}]] \
                       * [um [$scan_master getHeight]]}]

# ============================================================================
# Outline
# ============================================================================

# The die is 4.5:1. The core fills it inside a margin and holds the
# specification's utilization of cells, taps and macros.
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set aspect      $::env(DIE_ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)
set logic_area  [expr {$cell_area + $scan_growth + $macro_area}]

set core_area [expr {$logic_area / $utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
  set core_height [expr {(sqrt(pow(2.0 * ($aspect - 1.0) * $margin, 2) + 4.0 * $aspect * $core_area) \
                        - 2.0 * ($aspect - 1.0) * $margin) / (2.0 * $aspect)}]
  set core_width  [expr {$core_area / $core_height}]
  set rows        [expr {$core_height / $row_height}]
  set taps        [expr {$rows / 2.0 * ceil($core_width / $::env(TAP_DISTANCE)) + 2.0 * $rows + $macro_rows}]
  set core_area   [expr {($logic_area + $taps * $tap_area) / $utilization}]
}

# Whole row pairs keep the rails of the top and bottom rows alike
set core_height [snap $core_height [expr {2 * $row_height}]]
set die_height  [expr {$core_height + 2 * $margin}]
set die_width   [snap [expr {$aspect * $die_height}] $site_width]

# The outline was frozen with the RTL. The sized one is still printed, so a
# later netlist shows how far it has moved from the frozen figures.
puts [format "floorplan: sized die %.3f x %.3f um" $die_width $die_height]
lassign $::env(FROZEN_DIE) die_width die_height
set core_height [expr {$die_height - 2 * $margin}]
set core_width  [expr {$die_width - 2 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site      $::env(PLACE_SITE)

source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)
$block setMinRoutingLayer [[[$db getTech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[[$db getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]
set core_middle [expr {($core_left + $core_right) / 2.0}]

puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2, taps %.0f" \
        $cell_area $scan_growth $macro_area $taps]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
        $die_width $die_height $core_width $core_height]

# ============================================================================
# Ties
# ============================================================================

# Synthesis leaves one tie cell of each kind for the whole block
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$pin
}

# ============================================================================
# Macros
# ============================================================================

set halo     $::env(MACRO_HALO)
set context  {}
set tracker  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  regexp {\[(\d+)\]} $name -> bank
  if {[regexp {word_([lh])} $name -> word]} {
    lappend context [list $bank $word [$inst getName]]
  } else {
    lappend tracker [list $bank [$inst getName]]
  }
}
set context [lsort -integer -index 0 [lsort -decreasing -index 1 $context]]
set tracker [lsort -integer -index 0 $tracker]
if {[llength $context] != 8 || [llength $tracker] != 4} {
  utl::error FLW 1 "expected 8 context and 4 tracker macros, found\
    [llength $context] and [llength $tracker]"
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

lassign [macro_size [lindex $context 0 2]] context_width
lassign [macro_size [lindex $tracker 0 1]] tracker_width tracker_height

# Face-to-face pairs share a channel for their bank logic. Back-to-back
# neighbours stand exactly two halos apart, so no row lies between them.
# Soft blockages cannot keep that gap instead, because global placement adds
# every blockage to the area of each port-group region (GPL-0301).
set pair_channel 12.0
set pair_gap     [expr {2 * $halo}]
set center_width 40.0

set context_pair  [expr {2 * $context_width + $pair_channel}]
set tracker_pair  [expr {2 * $tracker_width + $pair_channel}]
set context_right [expr {$core_middle - $center_width / 2.0}]
set context_left  [expr {$context_right - 4 * $context_pair - 3 * $pair_gap}]
set tracker_left  [expr {$core_middle + $center_width / 2.0}]

# West macro of a pair is mirrored so that its pins face the channel
set placements {}
foreach {word_l word_h} $context {
  set bank [lindex $word_l 0]
  set x [expr {$context_left + $bank * ($context_pair + $pair_gap)}]
  lappend placements [list [lindex $word_l 2] $x MY]
  lappend placements [list [lindex $word_h 2] [expr {$x + $context_width + $pair_channel}] R0]
}
foreach {west east} $tracker {
  set pair [expr {[lindex $west 0] / 2}]
  set x [expr {$tracker_left + $pair * ($tracker_pair + $pair_gap)}]
  lappend placements [list [lindex $west 1] $x MY]
  lappend placements [list [lindex $east 1] [expr {$x + $tracker_width + $pair_channel}] R0]
}

# The macro pins sit on M4 at the west edge. Flush with the core edge they
# fall halfway between M4 tracks, and an off-track pin that a clock net may
# reach only on M4 stopped detailed routing (DRT-0255). Each macro is raised
# to the first height at which its pins' centres lie on the tracks.
set pin_layer  [[ord::get_db_tech] findLayer M4]
set pin_tracks [[$block findTrackGrid $pin_layer] getGridY]
set track_origin [lindex $pin_tracks 0]
set track_pitch  [expr {[lindex $pin_tracks 1] - $track_origin}]

proc pin_center {master layer} {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  utl::error FLW 3 "[$master getName] has no pin on [$layer getName]"
}

foreach placement $placements {
  lassign $placement name x orient
  set x [snap $x $site_width]
  set master [[$block findInst $name] getMaster]
  set offset [expr {[pin_center $master $pin_layer] - $track_origin}]
  set y [expr {$track_pitch * int(ceil(([dbu $core_bottom] + $offset) / double($track_pitch))) - $offset}]
  place_macro -macro_name $name -location [list $x [um $y]] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setHalo [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo] 0
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Pins
# ============================================================================

proc port_names {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Pins go evenly over a span of one edge, in list order from west to east
# or from south to north
proc spread_pins {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      north { set layer $::env(IO_PLACER_V); set location [list $position [um [$die yMax]]] }
      south { set layer $::env(IO_PLACER_V); set location [list $position 0] }
      west  { set layer $::env(IO_PLACER_H); set location [list 0 $position] }
      east  { set layer $::env(IO_PLACER_H); set location [list [um [$die xMax]] $position] }
    }
    set size [expr {$edge in {north south} ? {0.024 0.240} : {0.240 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Telemetry lane i over port-group column i, group 0 at the west end
set column_width [expr {$core_width / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
  set names [list "telem_valid\[$lane\]"]
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend names "telem_port\[[expr {6 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend names "telem_depth\[[expr {12 * $lane + $bit}]\]"
  }
  set x [expr {$core_left + $lane * $column_width}]
  spread_pins $names north [expr {$x + 1.0}] [expr {$x + $column_width - 1.0}]
}

# Descriptors on the west edge, facing the fabric manager
spread_pins [concat desc_ready desc_valid [port_names desc_data*]] west $core_bottom $core_top

# Clocks and resets at the middle of the south edge, grants west of them and
# completions east towards the tracker, all in the gap between the macro groups
set middle_half 2.0
set gap_half    [expr {$center_width / 2.0 - $halo}]
spread_pins {clk_reduced clk_full rst_n rate_sel} south \
  [expr {$core_middle - $middle_half}] [expr {$core_middle + $middle_half}]
spread_pins [concat grant_valid grant_ready [port_names grant_data*]] south \
  [expr {$core_middle - $gap_half}] [expr {$core_middle - $middle_half}]
spread_pins [concat cmpl0_valid [port_names cmpl0_tag*] cmpl1_valid [port_names cmpl1_tag*]] south \
  [expr {$core_middle + $middle_half}] [expr {$core_middle + $gap_half}]

# APB above scan on the east edge
set east_split [expr {$core_bottom + 0.2 * $core_height}]
spread_pins [concat scan_clk test_mode scan_en [port_names scan_in*] [port_names scan_out*]] east \
  $core_bottom $east_split
spread_pins [concat pclk presetn [port_names apb_p*]] east $east_split $core_top

# ============================================================================
# Port-group regions
# ============================================================================

# The north band above the tracker macros holds the eight port groups, each
# in the column under its own telemetry pins. Flops carry their group in
# their names, and the logic between them is claimed by fan-in.
set band_bottom [expr {$core_bottom + $tracker_height + $halo}]

set owner [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^group\\?\[(\d+)\\?\]\.} [$inst getName] -> group]} {
    dict set owner [$inst getName] $group
  }
}

set frontier [dict keys $owner]
while {[llength $frontier] > 0} {
  set next {}
  foreach name $frontier {
    set group [dict get $owner $name]
    if {$group < 0} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          continue
        }
        set source_name [$source getName]
        if {![dict exists $owner $source_name]} {
          dict set owner $source_name $group
          lappend next $source_name
        } elseif {[dict get $owner $source_name] != $group} {
          dict set owner $source_name -1
        }
      }
    }
  }
  set frontier $next
}

# Each region is as tall as its cells need at the placement density, scan
# flops counted. Placement keeps all other cells out of a region, so the
# band below the regions and a channel between columns stay open for them.
set scan_step [expr {[um [expr {[$scan_master getWidth] - [$plain_master getWidth]}]] * [um [$scan_master getHeight]]}]
for {set group 0} {$group < 8} {incr group} {
  set group_area($group) 0.0
}
dict for {name group} $owner {
  if {$group >= 0} {
    set master [[$block findInst $name] getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match DFFHQN* [$master getName]]} {
      set area [expr {$area + $scan_step}]
    }
    set group_area($group) [expr {$group_area($group) + $area}]
  }
}

set column_channel 1.08
for {set group 0} {$group < 8} {incr group} {
  set x1 [expr {[snap [expr {$core_left + $group * $column_width + $column_channel / 2.0}] $site_width]}]
  set x2 [expr {[snap [expr {$core_left + ($group + 1) * $column_width - $column_channel / 2.0}] $site_width]}]
  set height [expr {$group_area($group) / ($::env(PLACE_DENSITY) * ($x2 - $x1))}]
  set y1 [expr {max($band_bottom, $core_top - ceil($height / $row_height) * $row_height)}]
  set region [odb::dbRegion_create $block port_group_$group]
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $core_top]
  $region setRegionType INCLUSIVE
  set members($group) [odb::dbGroup_create $region port_group_$group]
  puts [format "floorplan: port group %d region %.2f x %.2f um for %.1f um2" \
          $group [expr {$x2 - $x1}] [expr {$core_top - $y1}] $group_area($group)]
}
set claimed 0
dict for {name group} $owner {
  if {$group >= 0} {
    $members($group) addInst [$block findInst $name]
    incr claimed
  }
}
puts "floorplan: $claimed cells assigned to port-group regions"

# ============================================================================
# Results
# ============================================================================

orfs_write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
orfs_write_sdc $::env(RESULTS_DIR)/2_1_floorplan.sdc
