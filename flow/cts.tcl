# ----------------------------------------------------------------------------
# cts.tcl    Clock mux, trunk, leaf trees and post-tree repair
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set step $::env(CTS_STEP)
if {$step eq "tree"} {
  load_design 3_place.odb 3_place.sdc
} else {
  load_design 4_1_cts_tree.odb 4_1_cts_tree.sdc
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

# The platform's clock wire estimate (51 ohm/um) is the lowest layers'. The
# tree's long wires are routed on M5 and M6.
set_wire_rc -clock -layer M5

set core        [$block getCoreArea]
set core_left   [$core xMin]
set core_width  [expr {[$core xMax] - [$core xMin]}]
set center_x    [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y    [expr {([$core yMin] + [$core yMax]) / 2}]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 30 "[$inst getName] has no output"
}

# The rate mux OR feeds the sched_clk test mux, and the pclk port feeds the
# apb test mux. Their outputs are the roots of the two trees.
set rate_clock [$block findNet u_clocking.rate_clock]
if {$rate_clock eq "NULL"} {
  utl::error FLW 31 "net u_clocking.rate_clock not found"
}
set sched_mux {}
foreach iterm [$rate_clock getITerms] {
  if {[$iterm isInputSignal]} {
    set sched_mux [$iterm getInst]
  }
}
set apb_mux [[lindex [[$block findNet pclk] getITerms] 0] getInst]
set sched_root [[output_iterm $sched_mux] getNet]
set apb_root   [[output_iterm $apb_mux] getNet]

if {$step eq "tree"} {

# ============================================================================
# Rate mux and test mux at the die center
# ============================================================================

# The source clocks enter at the middle of the south edge and run matched to
# the mux, since insertion is counted from the mux inputs. The gates, the OR,
# the test mux and every flop on the source clocks move as one cluster.
set mux_cells [list $sched_mux]
foreach name {clk_full clk_reduced u_clocking.full_gated u_clocking.reduced_gated} {
  foreach iterm [[$block findNet $name] getITerms] {
    lappend mux_cells [$iterm getInst]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^u_clocking\.u_(full|reduced)_gate\.} [$inst getName]]} {
    lappend mux_cells $inst
  }
}
set mux_cells [lsort -unique $mux_cells]

# Synthesis maps the test mux to a small RVT cell, which drives the trunk
# root 35 ps slower than its two-drive LVT twin
set mux_master [[$sched_mux getMaster] getName]
set strong_master [$db findMaster [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $mux_master x2_ASAP7_75t_L]]
if {$strong_master eq "NULL"} {
  utl::error FLW 34 "no two-drive LVT twin of $mux_master"
}
$sched_mux swapMaster $strong_master

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set offset 0
foreach inst $mux_cells {
  set x [expr {$center_x + ($offset % 6 - 3) * 2 * $dbu}]
  set y [expr {$center_y + ($offset / 6 - 1) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr offset
}
puts "cts: [llength $mux_cells] mux cells moved to the die center"

# ============================================================================
# Trunk
# ============================================================================

# The tracker macros reach past mid height, so the trunk runs just above them
set macro_top $center_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set top [expr {[[$inst getBBox] yMax] + round($::env(MACRO_HALO) * $dbu)}]
    set macro_top [expr {max($macro_top, $top)}]
  }
}
set trunk_y [expr {(($macro_top - [$core yMin]) / (2 * $row_height) + 1) * 2 * $row_height + [$core yMin]}]

# Sinks leave the root net, macros aside until the leaf trees exist
set macro_pins {}
set column_sinks [lrepeat 8 {}]
set column_width [expr {$core_width / 8.0}]
foreach iterm [$sched_root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  if {$pin ni {CLK clk rclk wclk}} {
    utl::error FLW 32 "sched_clk reaches [$inst getName]/$pin, which is not a clock pin"
  }
  $iterm disconnect
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
    continue
  }
  set x [lindex [$inst getLocation] 0]
  set column [expr {min(7, max(0, int(($x - $core_left) / $column_width)))}]
  lset column_sinks $column [concat [lindex $column_sinks $column] [list $iterm]]
}

set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
# Double spacing only: wide M5 jogs of the trunk under vias broke the kit's
# rectangle-only rule on M5 in detailed routing
create_ndr -name clock_trunk -spacing {*2}

# A trunk buffer stands at a column boundary (position counts columns from
# the west core edge) and drives a new net
proc trunk_buffer {name position input} {
  global block trunk_master core_left column_width trunk_y
  set inst [odb::dbInst_create $block $trunk_master $name]
  set x [expr {round($core_left + $position * $column_width - [$trunk_master getWidth] / 2.0)}]
  $inst setLocation $x $trunk_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# The root at the middle drives a half buffer at the center of each half of
# the die, which drives the four taps of its half. Both halves are alike, and
# the wire from a half buffer to its outer taps adds only a few ps.
set root_net [trunk_buffer clock_trunk_root 4 $sched_root]
set half_nets {}
foreach position {2 6} {
  lappend half_nets [trunk_buffer clock_trunk_half_[expr {$position / 4}] $position $root_net]
}
foreach net [concat [list $root_net] $half_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Taps above the column centers
set tap_nets {}
for {set column 0} {$column < 8} {incr column} {
  set half [lindex $half_nets [expr {$column / 4}]]
  set tap_net [trunk_buffer clock_tap_$column [expr {$column + 0.5}] $half]
  foreach iterm [lindex $column_sinks $column] {
    $iterm connect $tap_net
  }
  puts "cts: tap $column drives [llength [lindex $column_sinks $column]] sinks"
  lappend tap_nets [$tap_net getName]
}

global_connect
detailed_placement

foreach inst [$block getInsts] {
  if {[string match clock_t* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ============================================================================
# Leaf trees
# ============================================================================

clock_tree_synthesis \
  -clk_nets [concat $tap_nets [list [$apb_root getName]]] \
  -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none

# The tree builder starts each tap net with a root buffer of its own, right
# behind the tap. It is taken out, so the tap drives the tree's first level.
foreach name $tap_nets {
  set tap_net [$block findNet $name]
  set loads {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set root_buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match clkbuf_0_* [$root_buffer getName]]} {
    utl::error FLW 35 "$name does not feed one tree root buffer"
  }
  set first_level [[$root_buffer findITerm Y] getNet]
  foreach iterm [$first_level getITerms] {
    if {[$iterm getInst] ne $root_buffer} {
      $iterm connect $tap_net
    }
  }
  odb::dbInst_destroy $root_buffer
  odb::dbNet_destroy $first_level
}

# A macro clock pin loads 25 fF, as much as a whole leaf cluster. Each macro
# gets a buffer of its own on the net that feeds its nearest leaf buffer, so
# it sits at the registers' depth without slowing their leaf.
set macro_master [$db findMaster $::env(CLOCK_MACRO_BUFFER)]
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}
set macro_groups [dict create]
foreach iterm $macro_pins {
  dict lappend macro_groups [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $macro_groups {
  set box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 33 "no leaf buffer near $name"
  }
  set parent [[$best findITerm A] getNet]
  set buffer_name "clock_macro_[string map {\\ {} [ _ ] _ . _} $name]"
  set buffer [odb::dbInst_create $block $macro_master $buffer_name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set output [odb::dbNet_create $block "${buffer_name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  puts [format "cts: %s on %s through %s" $name [$parent getName] $buffer_name]
}
global_connect

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Port budgets and uncertainty follow the built tree
set ::clock_tree_built 1
read_sdc $::env(CSCHED_ROOT)/flow/csched_flow.sdc
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_cts_tree.sdc

} else {

# ============================================================================
# Repair after the tree
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(CSCHED_ROOT)/flow/csched_flow.sdc
estimate_parasitics -placement

repair_design_helper
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc

}
