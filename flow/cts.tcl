# ============================================================================
# cts.tcl : clock tree, post-tree repair and clock report
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
read_db $::env(INPUT)
read_constraints
source constraints/clock_rules.tcl

set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The top brings its own trunk and names the nets the builder may touch
set tree_nets {}
if {$::env(LEVEL_KIND) eq "top"} {
  source flow/top_clock.tcl
  set tree_nets [list -clk_nets [join $::top_tree_nets]]
}

# The tree is built without its own rule, because repair after the tree stops
# on ODB-0445 with one. The trunk rule is applied once repair is done. Dummy
# loads are left out, because the tree builder makes them of inv_1, which the
# clock rules bar.
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_nets \
  -buf_list $::clock_buffers \
  -root_buf $::clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none
source flow/clock_fanout.tcl
split_clock_fanout $::env(CTS_CLUSTER_SIZE)
if {$::env(LEVEL_KIND) eq "top"} {
  source flow/shared_branch.tcl
  source flow/top_balance.tcl
  level_shared_branches
} else {
  source flow/clock_entry.tcl
  insert_clock_entry $::env(CORE_CLOCK_PORT)
}
global_connect
detailed_placement
if {$::env(LEVEL_KIND) ne "top"} {
  hold_clock_entry
}

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints $::env(FLOW_INPUT_MARGIN)
estimate_parasitics -placement

# The scan enable and test mode are freed so that shift paths get hold repair
foreach name $::env(FREE_PORTS) {
  unset_case_analysis [get_ports $name]
}

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
set_dont_use $::env(CTS_DONT_USE)
set repair_file $report_dir/cts_repair.txt
set channel [open $repair_file w]
puts $channel [format "before repair   setup slow %7.3f  fast %7.3f   hold slow %7.3f  fast %7.3f" \
  [corner_slack slow max] [corner_slack fast max] [corner_slack slow min] [corner_slack fast min]]
close $channel

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(CTS_HOLD_SETUP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION)
detailed_placement

# Setup repair strings rebuffer chains of up to 70 buf_1 cells, stacked on one
# site, and legalization then spreads them into 2 ns of setup loss. The chains
# are removed, and setup is repaired again without new buffers.
set chained {}
foreach cell [get_cells -quiet rebuffer*] {
  set input_net [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/A]]
  set driver [get_pins -quiet -of_objects $input_net -filter "direction == output"]
  if {$driver ne "" && [string match rebuffer* [get_full_name [get_cells -of_objects $driver]]]} {
    lappend chained [get_full_name $cell]
  }
}
if {[llength $chained]} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -skip_buffering
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(CTS_HOLD_SETUP_MARGIN) \
  -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
set channel [open $repair_file a]
puts $channel "chained rebuffers removed  [llength $chained]"
close $channel
optimize_mirroring
check_placement -verbose
check_clock_cells

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Trunk nets carry the clock and drive only tree buffers, never a register,
# gate or macro. Repair buffers of the same masters sit on data nets, so the
# clock is told by the timer and not by the master.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set tree_masters [lmap name $::clock_buffers {[ord::get_db] findMaster $name}]
set trunk_count 0
foreach net [$block getNets] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  set trunk 1
  foreach iterm $loads {
    if {[[$iterm getInst] getMaster] ni $tree_masters} {
      set trunk 0
      break
    }
  }
  set first [lindex $loads 0]
  if {$trunk && [sta::is_clock [get_pins -quiet "[[$first getInst] getName]/[[$first getMTerm] getName]"]]} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_count
  }
}
puts "clock_trunk rule on $trunk_count nets"
if {$::env(LEVEL_KIND) eq "top"} {
  top_partition_feed_rule $trunk_rule
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
read_constraints
estimate_parasitics -placement

set report $report_dir/cts_report.txt
set channel [open $report w]
puts $channel "[current_design] after the clock tree: mode $::env(SIGNOFF_MODE), placement parasitics"
puts $channel [format "setup  slow %7.3f ns  fast %7.3f ns" [corner_slack slow max] [corner_slack fast max]]
puts $channel [format "hold   slow %7.3f ns  fast %7.3f ns" [corner_slack slow min] [corner_slack fast min]]
puts $channel "trunk nets with clock_trunk  $trunk_count"
close $channel
report_tns -digits 3 >> $report
report_clock_latency -digits 3 >> $report
report_clock_skew -setup -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report
report_cts -out_file $report_dir/cts_tree.txt
report_checks -path_delay max -scenes [sta::find_scene slow] -group_path_count 3 -format end -digits 3 >> $report
report_checks -path_delay min -scenes [sta::find_scene fast] -group_path_count 3 -format end -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
sta::redirect_string_begin
report_design_area
set area [sta::redirect_string_end]
set channel [open $report a]
puts $channel $area
close $channel

write_stage_db $::env(OUTPUT)
