# ----------------------------------------------------------------------------
# write_sdf.tcl    Routed-layout SDF of one corner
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

# ============================================================================
# Inputs
# ============================================================================

set corner [setting SDF_CORNER]
if {$corner ni {slow fast}} {
  fail "corner $corner is neither slow nor fast"
}
set database  [setting SDF_ODB]
set spef      [setting SDF_SPEF]
set sdf       [setting SDF_FILE]
set libraries [setting [string toupper $corner]_LIB_FILES]
set sdc [file normalize [file join [file dirname [info script]] .. constraints csched_full.sdc]]

foreach input [list $database $spef $sdc {*}$libraries] {
  if {![file readable $input]} {
    fail "cannot read $input"
  }
}
foreach macro {fakeregfile_64x64 fakeram7_256x34} {
  if {[lsearch -glob $libraries */$macro.lib] < 0} {
    fail "no Liberty of $macro among the [string toupper $corner]_LIB_FILES"
  }
}

# ============================================================================
# Design, parasitics and constraints
# ============================================================================

foreach library $libraries {
  read_liberty $library
}
read_db $database
read_spef $spef

# write_sdf keeps the arcs that the mode's case analysis disables, so the
# reduced-rate gate is annotated as well
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# SDF
# ============================================================================

file mkdir [file dirname $sdf]
write_sdf -divider . -digits 3 -no_timestamp $sdf

puts "SDF $corner [file tail $database] [file tail $spef] -> $sdf"
