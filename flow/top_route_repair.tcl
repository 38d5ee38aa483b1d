# ============================================================================
# top_route_repair.tcl : top repair at global-route parasitics
# ============================================================================

# The ring read-back and the integrator take data from both table channels,
# and those nets run round the table column, far longer than placement
# estimated them. Slew, load and setup are repaired here on the routed
# lengths, ahead of the antenna repair and detailed routing.

set repair_file $::env(REPORT_DIR)/grt_repair.txt
set_dont_use $::env(CTS_DONT_USE)
estimate_parasitics -global_routing
set channel [open $repair_file w]
puts $channel [format "before repair   setup slow %7.3f  fast %7.3f   hold slow %7.3f  fast %7.3f" \
  [corner_slack slow max] [corner_slack fast max] [corner_slack slow min] [corner_slack fast min]]
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $repair_file

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/grt_repair_congestion.rpt

estimate_parasitics -global_routing
set channel [open $repair_file a]
puts $channel [format "after repair    setup slow %7.3f  fast %7.3f   hold slow %7.3f  fast %7.3f" \
  [corner_slack slow max] [corner_slack fast max] [corner_slack slow min] [corner_slack fast min]]
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $repair_file
