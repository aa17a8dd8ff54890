# ----------------------------------------------------------------------------
# grt_repair.tcl    Last slew and capacitance repair at global route
# ----------------------------------------------------------------------------

# Sourced at the end of the global route step. The stock step repairs slew and
# capacitance with margins and then setup and hold, whose resized drivers and
# hold buffers keep no margin. Those cells made the pins over the limits after
# routing (section "Release 1.0" of the README), so the repair runs once more.
estimate_parasitics -global_routing
repair_design -verbose \
  -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin  $::env(CAP_MARGIN)

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_margin_repair.rpt

estimate_parasitics -global_routing
puts "global route: after the last repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
