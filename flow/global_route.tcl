# ============================================================================
# global_route.tcl : global routing, antenna repair and routed timing
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints

set report_dir $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Diodes at the partition edges go in ahead of routing
if {$::env(LEVEL_KIND) eq "top"} {
  source flow/top_antennas.tcl
}

# Congestion is reported and not allowed through: the stage fails with the
# markers written, because detailed routing needs no overflow at all.
set congestion_file $report_dir/grt_congestion.rpt
file delete -force $congestion_file
pin_access
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $congestion_file -allow_congestion -verbose

set overflow 0
if {[file exists $congestion_file]} {
  set channel [open $congestion_file]
  set overflow [regexp -all -line {^violation type} [read $channel]]
  close $channel
}

# Long nets of the top are repaired on their routed lengths
if {$::env(LEVEL_KIND) eq "top" && !$overflow} {
  source flow/top_route_repair.tcl
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
  -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $report_dir/grt_antennas.txt]

# ----------------------------------------------------------------------------
# Timing with global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing

set report $report_dir/grt_report.txt
set channel [open $report w]
puts $channel "[current_design] after global routing: mode $::env(SIGNOFF_MODE), global-route parasitics"
puts $channel [format "setup  slow %7.3f ns  fast %7.3f ns" [corner_slack slow max] [corner_slack fast max]]
puts $channel [format "hold   slow %7.3f ns  fast %7.3f ns" [corner_slack slow min] [corner_slack fast min]]
puts $channel "overflow markers         $overflow"
puts $channel "nets with antenna misses $antenna_nets"
close $channel
report_tns -digits 3 >> $report
report_clock_skew -setup -digits 3 >> $report
report_checks -path_delay max -scenes [sta::find_scene slow] -group_path_count 3 -format end -digits 3 >> $report
report_checks -path_delay min -scenes [sta::find_scene fast] -group_path_count 3 -format end -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

if {$overflow} {
  write_db $::env(OUTPUT).failed
  error "global routing left $overflow overflow markers, see $congestion_file"
}

# The trunk pass reads its access points from this database, and the long-net
# buffers and diodes came after the first pin access
pin_access
write_stage_db $::env(OUTPUT)
