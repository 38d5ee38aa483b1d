# ============================================================================
# place.tcl : repair, detailed placement and placed timing
# ============================================================================

source flow/common.tcl
read_db $::env(INPUT)
read_constraints

set_dont_use $::env(PLACE_DONT_USE)
set report_dir $::env(REPORT_DIR)

# Spare gates keep their size through every repair. Spare registers are left
# free, since a register held so stops the tree builder (ODB-0370); they are
# fixed, and no repair reaches them, as their clock and data are tied.
set spare_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]] && ![[$inst getMaster] isSequential]
      && ![string match "*_tie*" [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_gates
  }
}
puts "spare gates held: $spare_gates"

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

# Case analysis makes the scan enable and test mode nets constant, and repair
# skips constant nets, so they are released here to get buffer trees. The
# constraints are read again for the reports.
foreach name $::env(FREE_PORTS) {
  unset_case_analysis [get_ports $name]
}

# Every port meets a buffer of its own, so that the level's port timing does
# not hang on the logic behind it. Output buffers that are held at their
# pins go first, so that the input buffers are legalized around them.
if {$::env(OUTPUT_PORT_BUFFER) ne ""} {
  source flow/port_buffers.tcl
  buffer_ports -inputs -max_utilization $::env(MAX_UTILIZATION)
} else {
  buffer_ports -inputs -outputs -max_utilization $::env(MAX_UTILIZATION)
}

# Legalization moves the cells that repair placed on top of others, and
# long nets come back, so repair and legalization run twice.
set repair_file $report_dir/place_repair.txt
close [open $repair_file w]
foreach round {1 2} {
  estimate_parasitics -placement
  set channel [open $repair_file a]
  puts $channel "round $round, before repair"
  close $channel
  report_worst_slack -max -digits 3 >> $repair_file
  report_tns -digits 3 >> $repair_file

  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
  global_connect
  detailed_placement
}
optimize_mirroring
check_placement -verbose
if {$::env(OUTPUT_PORT_BUFFER) ne ""} {
  check_port_buffers
}

# ----------------------------------------------------------------------------
# Placed timing, slow corner
# ----------------------------------------------------------------------------
read_constraints
estimate_parasitics -placement

set timing_file $report_dir/place_timing.txt
set worst [sta::worst_slack -max]
set verdict [expr {$worst >= $::env(SETUP_TARGET_NS) ? "within" : "outside"}]
set channel [open $timing_file w]
puts $channel "[current_design] after detailed placement: corner $::env(SIGNOFF_CORNER), mode $::env(SIGNOFF_MODE),"
puts $channel "ideal clocks, placement parasitics, derates and uncertainty from $::env(SDC_FILE)"
puts $channel [format "worst setup slack %.3f ns, %s the target of %.2f ns" $worst $verdict $::env(SETUP_TARGET_NS)]
close $channel
report_worst_slack -max -digits 3 >> $timing_file
report_tns -digits 3 >> $timing_file
report_checks -path_delay max -sort_by_slack -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 3 >> $timing_file
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 >> $timing_file
report_checks -path_delay min -group_path_count 3 -digits 3 >> $timing_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file
sta::redirect_string_begin
report_design_area
set area [sta::redirect_string_end]
set channel [open $timing_file a]
puts $channel $area
close $channel

# ----------------------------------------------------------------------------
# Checks, picture and output
# ----------------------------------------------------------------------------
# Registers have their final places, so the checks take in the spare reach
set check_spare_reach 1
source flow/check_stage.tcl

set resolution $::env(IMAGE_RESOLUTION)
save_image -resolution $resolution $report_dir/place.png
set no_supplies [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}]
save_image -resolution $resolution -display_option {{Heat Maps/Placement Density} true} {*}$no_supplies \
  $report_dir/place_density.png
save_image -resolution $resolution -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} {*}$no_supplies \
  $report_dir/place_congestion.png

write_stage_db $::env(OUTPUT)
