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

# The mux's own synchronizer flops get a buffer on each source clock, so
# that no register hangs on the port net. The gates stay on the port net,
# since insertion counts from there.
set local_master [$db findMaster $::env(CLOCK_LOCAL_BUFFER)]
foreach name {clk_full clk_reduced} {
  set source [$block findNet $name]
  set flops {}
  foreach iterm [$source getITerms] {
    if {![string match *_icg [[$iterm getInst] getName]]} {
      lappend flops $iterm
    }
  }
  set buffer [odb::dbInst_create $block $local_master ${name}_local]
  lassign [[[lindex $flops 0] getInst] getLocation] x y
  $buffer setLocation $x [expr {$y + $row_height}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set output [odb::dbNet_create $block ${name}_local_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach iterm $flops {
    $iterm connect $output
  }
  puts "cts: $name reaches [llength $flops] mux flops through ${name}_local"
}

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

# Port budgets and uncertainty follow the built tree
set ::clock_tree_built 1
read_sdc $::env(CSCHED_ROOT)/flow/csched_flow.sdc
estimate_parasitics -placement

# ============================================================================
# Leaf drive
# ============================================================================

# Leaf clusters of 40 sinks over 80 um kept insertion low but left clock pins
# over the 60 ps slew limit at TT after routing (168 pins in run r08, 121 in
# run r10). In run r10 the worst leaf driver put out 38 ps and its far sinks
# saw 76 ps: the leaf wire, not the driver, made the slew. Leaf nets are
# routed on M2 and M3 (43% and 54% of their length in run r10), at twice the
# resistance of the M5 estimate used for the trunk, so the estimate here uses
# their own mix, and CTS_CLUSTER_SIZE keeps the leaf wire short. A leaf
# buffer whose sinks see more than CLOCK_SLEW_TARGET at the slow corner is
# upsized in steps, and the check is repeated, since a stronger buffer loads
# its parent.
set slew_target $::env(CLOCK_SLEW_TARGET)
set upsize_chain $::env(CLOCK_UPSIZE_CHAIN)
set_wire_rc -clock -resistance $::env(CLOCK_LEAF_WIRE_R) -capacitance $::env(CLOCK_LEAF_WIRE_C)
estimate_parasitics -placement

# Slews in ps, the worst of both corners, which is the slow one
proc sink_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# A leaf net reaches a register or a macro; nets that reach only tree
# buffers are routed higher and keep the M5 estimate.
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        return 1
      }
    }
  }
  return 0
}

for {set pass 0} {$pass < 3} {incr pass} {
  set upsized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match clock_tap_* $name]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {![is_leaf $net] || [sink_slew $net] <= $slew_target} {
      continue
    }
    set index [lsearch -exact $upsize_chain [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $upsize_chain] - 1} {
      continue
    }
    $inst swapMaster [$db findMaster [lindex $upsize_chain [expr {$index + 1}]]]
    incr upsized
  }
  puts "cts: pass $pass upsized $upsized leaf buffers"
  if {!$upsized} {
    break
  }
  estimate_parasitics -placement
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ============================================================================
# APB tree against the scheduling tree
# ============================================================================

# In shift, scan_clk clocks the APB bridge through the apb test mux at the
# east edge and the CSR synchronizers through the trunk, about 0.2 ns later.
# A delay chain behind the apb test mux brings the bridge's registers to the
# scheduling registers' mean scan_clk arrival, in place of hold buffers on
# every bridge path. pclk is asynchronous to sched_clk in mission mode, and
# its port budgets count from its own mean arrival, so the extra latency
# costs nothing there.
proc scan_arrival_means {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set apb_pins [dict keys [dict get $latencies pclk]]
  set sums {0.0 0.0}
  set counts {0 0}
  dict for {pin corners} [dict get $latencies scan_clk] {
    if {![dict exists $corners slow]} {
      continue
    }
    set side [expr {$pin in $apb_pins ? 0 : 1}]
    lset sums $side [expr {[lindex $sums $side] + [dict get $corners slow]}]
    lset counts $side [expr {[lindex $counts $side] + 1}]
  }
  if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} {
    utl::error FLW 36 "scan_clk reaches [lindex $counts 0] APB and [lindex $counts 1] other registers"
  }
  return [list [expr {[lindex $sums 0] / [lindex $counts 0]}] [expr {[lindex $sums 1] / [lindex $counts 1]}]]
}

set delay_master [$db findMaster $::env(CLOCK_DELAY_BUFFER)]
lassign [$apb_mux getLocation] mux_x mux_y
set chain_end $apb_root
set chain_length 0

# Each stage goes between the chain's end and all of its loads
proc add_delay_stage {} {
  global block delay_master mux_x mux_y dbu chain_end chain_length
  set buffer [odb::dbInst_create $block $delay_master clock_apb_delay_$chain_length]
  $buffer setLocation [expr {$mux_x - ($chain_length + 1) * 2 * $dbu}] $mux_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_apb_delay_${chain_length}_net]
  $output setSigType CLOCK
  foreach iterm [$chain_end getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $chain_end
  [$buffer findITerm Y] connect $output
  set chain_end $output
  incr chain_length
}

# The measurement walks every register, so the chain is sized from the
# nominal stage delay and corrected from the measured one
set stage_delay $::env(CLOCK_DELAY_STEP)
for {set round 0} {$round < 4} {incr round} {
  lassign [scan_arrival_means] apb_mean sched_mean
  set gap [expr {($sched_mean - $apb_mean) * 1e12}]
  puts [format "cts: apb chain of %d, scan_clk means %.1f ps (APB) and %.1f ps (others)" \
    $chain_length [expr {$apb_mean * 1e12}] [expr {$sched_mean * 1e12}]]
  if {$round == 0} {
    set start_gap $gap
  } elseif {$chain_length > 0} {
    set stage_delay [expr {max(5.0, ($start_gap - $gap) / $chain_length)}]
  }
  set stages [expr {int(round($gap / $stage_delay))}]
  if {$stages <= 0} {
    break
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    add_delay_stage
  }
  estimate_parasitics -placement
}
if {$gap >= $stage_delay / 2.0} {
  utl::error FLW 37 "apb delay chain still [format %.1f $gap] ps short"
}
global_connect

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

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_cts_tree.sdc

} else {

# ============================================================================
# Repair after the tree
# ============================================================================

# The tree step wrote its constraints with the built tree's port budgets.
# Reading the flow SDC again would replace input delays that have a reference
# pin, which crashed OpenSTA here (ORD-2018).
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
