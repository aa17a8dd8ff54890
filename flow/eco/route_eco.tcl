# ----------------------------------------------------------------------------
# route_eco.tcl    Wire edits on the routed database
# ----------------------------------------------------------------------------
#
# Not part of the build. At commit 620753d the repair stage sourced it on the
# fresh load of the routed database, before fill, with run r11's edits
# (route_eco_r11.txt). Each edit replaces routing statements of one net, written as in
# DEF. The net's routing is written out, edited, and read back in place of its
# wire. The edits of a net belong to one routed layout. Detailed placement
# does not repeat exactly from run to run (it may mirror a cell differently),
# so a rebuild can give another routing: when none of a net's old statements
# is found, its edits are left out and the stage says so in its log and in
# 5_3_eco_status.txt, and the sign-off run's rule check judges that layout as
# it is. When only some are found, or one is found more than once, the stage
# stops. After the edits, the detailed router's own rule check must find no
# marker in the box given with each edited net.

proc eco_fail {message} {
  puts "route eco: FAIL $message"
  exit 1
}

# One statement per element, whitespace collapsed, without the final ';'
proc eco_statement {text} {
  return [string trim [regsub -all {\s+} [string trimright [string trim $text] ";"] " "]]
}

proc eco_read_edits {file} {
  set edits [dict create]
  set boxes [dict create]
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[catch {llength $line} count] || $count != 3} {
      eco_fail "$file line $number is not 'net old new' or 'check net box'"
    }
    lassign $line first second third
    if {$first eq "check"} {
      if {[llength $third] != 4} {
        eco_fail "$file line $number: the box is not four numbers"
      }
      dict set boxes $second $third
    } else {
      dict lappend edits $first [list [eco_statement $second] [eco_statement $third]]
    }
  }
  close $channel
  foreach net [dict keys $edits] {
    if {![dict exists $boxes $net]} {
      eco_fail "$file gives no check box for $net"
    }
  }
  return [list $edits $boxes]
}

# The routing statements of each named net, from a DEF of the whole block
proc eco_routing {def nets} {
  set found [dict create]
  set channel [open $def]
  set current ""
  set text ""
  while {[gets $channel line] >= 0} {
    if {$current eq ""} {
      if {[regexp {^\s*- (\S+)} $line -> name] && $name in $nets} {
        set current $name
        set text $line
      }
    } else {
      append text " " $line
    }
    if {$current ne "" && [regexp {;\s*$} $line]} {
      dict set found $current $text
      set current ""
    }
  }
  close $channel
  dict for {name text} $found {
    set start [string first "+ ROUTED" $text]
    if {$start < 0} {
      eco_fail "$name has no routing in the database"
    }
    set routed [string range $text [expr {$start + 8}] end]
    dict set found $name [lmap piece [split [regsub -all { NEW } " $routed" "\x1f"] "\x1f"] {
      set piece [eco_statement $piece]
      if {$piece eq ""} { continue }
      set piece
    }]
  }
  foreach name $nets {
    if {![dict exists $found $name]} {
      eco_fail "net $name is not in the database"
    }
  }
  return $found
}

proc route_eco {file work} {
  lassign [eco_read_edits $file] edits boxes
  if {![dict size $edits]} {
    puts "route eco: no edits in [file tail $file]"
    return
  }
  set block [ord::get_db_block]
  set whole [file join $work 5_3_eco_routed.def]
  write_def $whole
  set routing [eco_routing $whole [dict keys $edits]]
  file delete $whole

  set status {}
  set applied {}
  dict for {name changes} $edits {
    set statements [dict get $routing $name]
    set found 0
    foreach change $changes {
      set count [llength [lsearch -all -exact $statements [lindex $change 0]]]
      if {$count > 1} {
        eco_fail "$name: '[lindex $change 0]' found $count times"
      }
      incr found $count
    }
    if {$found == 0} {
      set note "$name: none of [llength $changes] old statements found, so this routed layout is not the one the edits were written for; edits left out"
      puts "route eco: $note"
      lappend status "left out  $note"
      continue
    }
    if {$found != [llength $changes]} {
      eco_fail "$name: $found of [llength $changes] old statements found, so the routed layout is only partly the one the edits were written for"
    }
    foreach change $changes {
      lassign $change old new
      lset statements [lsearch -exact $statements $old] $new
    }
    set fragment [file join $work 5_3_eco_$name.def]
    set channel [open $fragment w]
    puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;"
    puts $channel "UNITS DISTANCE MICRONS [$block getDbUnitsPerMicron] ;\nNETS 1 ;"
    puts $channel "- $name + ROUTED [join $statements "\n  NEW "] ;\nEND NETS\nEND DESIGN"
    close $channel

    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    read_def -floorplan_initialize $fragment
    if {[$net getWire] eq "NULL"} {
      eco_fail "$name has no wire after the edit"
    }
    puts "route eco: $name, [llength $changes] statements replaced"
    lappend status "applied   $name: [llength $changes] statements replaced"
    lappend applied $name
  }

  # The rule check reads the database once per session, so it runs after all
  # edits
  set markers 0
  foreach name $applied {
    set box [dict get $boxes $name]
    set report [file join $work 5_3_eco_$name.rpt]
    drt::check_drc -box $box -output_file $report -marker_name eco_$name
    set category [$block findMarkerCategory eco_$name]
    if {$category eq "NULL"} {
      eco_fail "the rule check around $name wrote no result"
    }
    set count [$category getMarkerCount]
    puts "route eco: $count markers around $name"
    incr markers $count
  }
  set channel [open [file join $work 5_3_eco_status.txt] w]
  puts $channel "# Wire edits of [file tail $file] on this routed layout (flow/route_eco.tcl)"
  puts $channel [join $status "\n"]
  puts $channel "markers after the edits: $markers in the boxes of [llength $applied] edited nets"
  close $channel
  if {$markers} {
    eco_fail "$markers markers after the edits"
  }
}
