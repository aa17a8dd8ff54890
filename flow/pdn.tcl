# ----------------------------------------------------------------------------
# pdn.tcl    Well taps and power grid
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_1_floorplan.odb 2_1_floorplan.sdc

# ============================================================================
# Taps
# ============================================================================

# Rows stop at the macro halos, so short rows beside the macros get their
# own endcaps and taps
tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_HALO) \
  -halo_width_y   $::env(MACRO_HALO)

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# M7 straps carry the block pins that the top's M8 grid lands on
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart, under the 45 nm that the rule deck asks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ============================================================================
# Macro grid
# ============================================================================

# The macros bring their supplies as M4 rails across the whole body. M5 straps
# at a finer pitch than the core's cross every rail and meet the M6 straps.
define_pdn_grid -name macro -macro -voltage_domains CORE \
  -cells {fakeregfile_64x64 fakeram7_256x34} -orient {R0 MY} \
  -halo [lrepeat 4 $::env(MACRO_HALO)]

add_pdn_stripe  -grid macro -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.600
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

# ============================================================================
# Results
# ============================================================================

orfs_write_db $::env(RESULTS_DIR)/2_2_floorplan_pdn.odb
orfs_write_sdc $::env(RESULTS_DIR)/2_2_floorplan_pdn.sdc
