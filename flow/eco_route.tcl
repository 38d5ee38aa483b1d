# ============================================================================
# eco_route.tcl : routing of the nets touched by repair
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints

set report $::env(ECO_REPORT)
set drc_file $::env(REPORT_DIR)/eco_drc.rpt
file delete -force $drc_file
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The trunks' real width and the rule's spacing are held by obstructions,
# and the router moves any wire that breaks them
source flow/trunk_keepout.tcl
add_trunk_keepouts
proc route_all {} {
  detailed_route -output_drc $::drc_file -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
}
route_all

# Rerouted nets can break the antenna rule again
set round 0
while {[check_antennas] && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  incr round
  repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  global_connect
  route_all
}
set markers 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set antenna_nets [check_antennas]
remove_trunk_keepouts

# The router can rip a trunk net up and leave it without wires, held off
# its own path by the keepouts: the top's mend stage of run E1 lost
# clknet_4_10_0_ring_clk and clknet_2_2_0_ring_clk beside a new buffer at an
# SRAM input, without a marker. Such nets are counted here and routed by the
# trunk pass that follows, which reads its access points from this database.
set unwired_trunks {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk" && [$net getWire] eq "NULL"} {
    lappend unwired_trunks [$net getName]
  }
}
if {[llength $unwired_trunks]} {
  pin_access
}

# ----------------------------------------------------------------------------
# Timing after repair
# ----------------------------------------------------------------------------

# Extraction would reorder the new wires, so the result is timed at the
# global route's parasitics here and extracted by the next round or the
# final stage
estimate_parasitics -global_routing
foreach name $::env(FREE_PORTS) {
  unset_case_analysis [get_ports $name]
}
set channel [open $report a]
puts $channel [format "%-14s setup slow %7.3f  fast %7.3f   hold slow %7.3f  fast %7.3f" "after (groute)" \
  [corner_slack slow max] [corner_slack fast max] [corner_slack slow min] [corner_slack fast min]]
puts $channel "antenna rounds            $round"
puts $channel "router DRC markers        $markers"
puts $channel "nets with antenna misses  $antenna_nets"
puts $channel "trunk nets left without wires [llength $unwired_trunks] [join $unwired_trunks]"
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes [sta::find_scene slow] -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -scenes [sta::find_scene fast] -group_path_count 5 -format end -digits 3 >> $report

if {$markers} {
  write_db $::env(OUTPUT).failed
  error "routing after repair left $markers DRC markers, see $drc_file"
}
write_stage_db $::env(OUTPUT)
