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

# The router's incremental mode miscounts the usage of nets with a
# non-default rule when it rips them up: in run E1 it stopped at timing
# repair's first move with a usage of 65535 on a vertical edge of limit 2800,
# an unsigned count gone below zero (GRT-0229), whether slew and timing were
# repaired in one incremental session or in two. The rules (the clock trunk
# rule) are therefore taken off for the repair, which runs on a global route
# made without them, and put back afterwards, when the whole design is
# routed globally again with them for the detailed router's guides.
set ruled_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ruled_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion
estimate_parasitics -global_routing

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
global_route -end_incremental

foreach entry $ruled_nets {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}
set repair_congestion $::env(REPORT_DIR)/grt_repair_congestion.rpt
file delete -force $repair_congestion
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $repair_congestion -allow_congestion
set repair_overflow 0
if {[file exists $repair_congestion]} {
  set channel [open $repair_congestion]
  set repair_overflow [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set overflow [expr {$overflow + $repair_overflow}]
set channel [open $repair_file a]
puts $channel "non-default rules off during the repair and back for the last route  [llength $ruled_nets] nets"
puts $channel "overflow markers after the repair  $repair_overflow"
close $channel

estimate_parasitics -global_routing
set channel [open $repair_file a]
puts $channel [format "after repair    setup slow %7.3f  fast %7.3f   hold slow %7.3f  fast %7.3f" \
  [corner_slack slow max] [corner_slack fast max] [corner_slack slow min] [corner_slack fast min]]
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $repair_file
