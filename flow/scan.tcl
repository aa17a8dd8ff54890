# ----------------------------------------------------------------------------
# scan.tcl    Scan flop swap and placement-ordered chain stitch
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set step $::env(SCAN_STEP)
if {$step eq "swap"} {
  load_design 2_2_floorplan_pdn.odb 2_2_floorplan_pdn.sdc
} else {
  load_design 3_1_place_gp.odb 2_floorplan.sdc
}

set db    [ord::get_db]
set block [ord::get_db_block]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The placement buffers every used port. Chains and gates connect behind
# those buffers, on the net that the logic sees.
proc inner_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
        return [$other getNet]
      }
    }
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Swap
# ============================================================================

# ASAP7 has no scan_replace mapping, so every plain flop outside the clocking
# unit is rebuilt as the SDFH of the same drive and flavour. SE goes to
# scan_en at once, SI waits for the stitch.
if {$step eq "swap"} {
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept    {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
      continue
    }
    if {[string match $::env(SCAN_EXCLUDE) [plain_name $inst]]} {
      lappend kept [plain_name $inst]
      continue
    }

    set name  [$inst getName]
    set group [$inst getGroup]
    set nets  {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    incr swapped
  }

  global_connect

  set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
  puts $report "swapped $swapped"
  puts $report "kept [llength $kept]"
  foreach name [lsort $kept] {
    puts $report "  $name"
  }
  close $report
  puts "scan: $swapped flops swapped, [llength $kept] left plain"

  orfs_write_db  $::env(RESULTS_DIR)/2_3_floorplan_scan.odb
  orfs_write_sdc $::env(RESULTS_DIR)/2_3_floorplan_scan.sdc
  exit
}

# ============================================================================
# Chain membership
# ============================================================================

set apb_flops {}
foreach cell [all_registers -clock pclk -cells] {
  dict set apb_flops [get_full_name $cell] 1
}

set sched_members {}
set apb_members   {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  if {[dict exists $apb_flops [plain_name $inst]] || [dict exists $apb_flops [$inst getName]]} {
    lappend apb_members $entry
  } else {
    lappend sched_members $entry
  }
}

set chains [expr {$::env(SCAN_CHAINS)}]
set total  [expr {[llength $sched_members] + [llength $apb_members]}]
if {[llength $apb_members] == 0 || [llength $sched_members] < $chains} {
  utl::error FLW 10 "scan: [llength $sched_members] sched_clk and [llength $apb_members] pclk flops"
}

# ============================================================================
# Chain order
# ============================================================================

# Chains take horizontal bands from north to south. Each leaves its east
# scan_in westwards on the upper half of its band and returns on the lower
# half, so both ends stay at the east edge.
set core        [$block getCoreArea]
set apb_y       0.0
foreach entry $apb_members {
  set apb_y [expr {$apb_y + [lindex $entry 2]}]
}
set apb_y       [expr {$apb_y / [llength $apb_members]}]
set apb_chain   [expr {min($chains - 1, int(([$core yMax] - $apb_y) * $chains / double([$core dy])))}]

set sched_members [lsort -integer -decreasing -index 2 $sched_members]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$total / $chains + ($chain < $total % $chains)}]
  if {$chain == $apb_chain} {
    set size [expr {$size - [llength $apb_members]}]
  }
  set band [lrange $sched_members $start [expr {$start + $size - 1}]]
  incr start $size

  set half  [expr {[llength $band] / 2}]
  set upper [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set lower [lsort -integer -increasing -index 1 [lrange $band $half end]]
  set order($chain) [concat $upper $lower]
}

# The pclk flops end their chain behind a lockup latch
set apb_order [lsort -integer -increasing -index 1 $apb_members]

# A chain must not end on a synchronizer's first stage, whose output would
# then reach scan_out as well as the second stage
proc ends_on_sync {members} {
  return [string match *sync* [plain_name [lindex $members end 0]]]
}
proc move_end {members} {
  for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
    if {![string match *sync* [plain_name [lindex $members $i 0]]]} {
      set entry [lindex $members $i]
      return [concat [lreplace $members $i $i] [list $entry]]
    }
  }
  utl::error FLW 11 "scan: no chain end outside the synchronizers"
}

# ============================================================================
# Stitch
# ============================================================================

set test_mode [inner_net [port_net test_mode]]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP)]
set gate_master   [$db findMaster $::env(SCAN_OUTPUT_GATE)]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $chains} {incr chain} {
  set members $order($chain)
  if {$chain == $apb_chain} {
    set apb_part $apb_order
    if {[ends_on_sync $apb_part]} {
      set apb_part [move_end $apb_part]
    }
  } elseif {[ends_on_sync $members]} {
    set members [move_end $members]
  }

  set previous [inner_net [port_net "scan_in\[$chain\]"]]
  foreach entry $members {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
    puts $report "$chain [plain_name $flop]"
  }

  if {$chain == $apb_chain} {
    set last [lindex $members end 0]
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    set previous [odb::dbNet_create $block scan_lockup_q]
    [$lockup findITerm Q] connect $previous
    place_near $lockup {*}[$last getLocation]
    puts $report "$chain scan_lockup"

    foreach entry $apb_part {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
      puts $report "$chain [plain_name $flop]"
    }
    set members [concat $members $apb_part]
  }

  # scan_out is tied low in the RTL. The tie cell goes, and the port takes
  # the last flop gated by test_mode.
  set port    [$block findBTerm "scan_out\[$chain\]"]
  set out_net [inner_net [$port getNet]]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 12 "scan: scan_out\[$chain\] is driven by [$tie getName]"
    }
    odb::dbInst_destroy $tie
  }

  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $out_net
  set pin_box [$port getBBox]
  place_near $gate [expr {min([$core xMax] - [[$gate getMaster] getWidth], [$pin_box xMin])}] \
    [expr {max([$core yMin], min([$core yMax] - [[$gate getMaster] getHeight], [$pin_box yMin]))}]

  set length($chain) [llength $members]
}
close $report

global_connect

# ============================================================================
# Inserted cells
# ============================================================================

set inserted [open $::env(REPORTS_DIR)/scan_inserted.txt w]
puts $inserted "# chain  flops  end"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $inserted [format "%-8d %-6d scan_out_gate_%d" $chain $length($chain) $chain]
}
puts $inserted "lockup   scan_lockup  $::env(SCAN_LOCKUP)  chain $apb_chain"
puts $inserted "gates    scan_out_gate_0..[expr {$chains - 1}]  $::env(SCAN_OUTPUT_GATE)"
puts $inserted "ports    none, scan_in, scan_out, scan_en and test_mode are in the RTL"
close $inserted
puts "scan: [array size length] chains, lengths [lmap chain [lsort -integer [array names length]] {set length($chain)}]"

orfs_write_db $::env(RESULTS_DIR)/3_2_place_scan.odb

# ============================================================================
# Constraints
# ============================================================================

# Every endpoint must be constrained once the chains are stitched
set unconstrained_file $::env(REPORTS_DIR)/3_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $unconstrained_file
set unconstrained [open $unconstrained_file]
set text [read $unconstrained]
close $unconstrained
if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
  utl::error FLW 21 "$count unconstrained endpoints, see $unconstrained_file"
}
