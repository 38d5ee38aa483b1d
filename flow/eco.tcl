# ============================================================================
# eco.tcl : repair on the routed layout at sign-off parasitics
# ============================================================================

# The touched nets are routed by trunk_route.tcl and eco_route.tcl, each in
# a session of its own

source flow/common.tcl
source flow/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints $::env(FLOW_INPUT_MARGIN)

set block [ord::get_db_block]
set report $::env(ECO_REPORT)

set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Timing before repair
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(SPEF)]_$corner.spef
}
foreach name $::env(FREE_PORTS) {
  unset_case_analysis [get_ports $name]
}

proc eco_summary {title} {
  set channel [open $::report a]
  puts $channel [format "%-14s setup slow %7.3f  fast %7.3f   hold slow %7.3f  fast %7.3f" $title \
    [corner_slack slow max] [corner_slack fast max] [corner_slack slow min] [corner_slack fast min]]
  close $channel
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::report
}
eco_summary "routed"
report_checks -path_delay min -scenes [sta::find_scene fast] -group_path_count 5 -format end -digits 3 >> $report

# Connections and masters of every net, to find the wires that the repair
# leaves stale
proc net_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]

# ----------------------------------------------------------------------------
# Top's clock balance on the routed tree
# ----------------------------------------------------------------------------

# Ahead of the repairs, so that hold and setup are mended on the new
# arrivals
set balance_needed 0
if {$::env(LEVEL_KIND) eq "top"} {
  set ::balance_routed 1
  source flow/top_balance.tcl
  read_routed_tree
  set balance_needed [expr {$::top_first < $::balance_low}]
  set channel [open $report a]
  puts $channel [format "clock balance: partitions' registers %.3f to %.3f ns, top sinks %.3f to %.3f ns, window %.3f to %.3f ns" \
    $::partition_first $::partition_last $::top_first $::top_latest $::balance_low $::balance_high]
  close $channel
}

# A second detailed route rewrites the clock trunks, and in run R3 it left
# 38 trunk nets open without a marker. The routed layout is therefore kept
# as it is whenever it has nothing to repair.
set misses [expr {[corner_slack slow max] < 0 || [corner_slack fast max] < 0 ||
                  [corner_slack slow min] < 0 || [corner_slack fast min] < 0 ||
                  [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0
                  || $balance_needed}]
if {!$misses} {
  set channel [open $report a]
  puts $channel "nothing to repair: the routed layout is kept"
  close $channel
  exit
}


# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells already placed stay where they are, so that only new and resized
# cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [list $inst [[$inst getMaster] getName]]
  }
}

# New nets have no extracted parasitics here, so setup is mended by sizing
# alone, and slew and load repair keep no margin. In run R2 a fanout buffer
# drove 130 fF of real wire across all lanes and cost 0.25 ns that the
# timer could not see. Hold buffers sit next to their sinks.
set_dont_use $::env(CTS_DONT_USE)
global_route -start_incremental

# Early top sinks get one clock buffer a round
if {$balance_needed} {
  set added [balance_routed_tree]
  set channel [open $report a]
  puts $channel "clock balance buffers      [llength $added]"
  foreach inst $added {
    puts $channel "  [$inst getName] ([[$inst getMaster] getName]) driving [[[$inst findITerm X] getNet] getName]"
  }
  close $channel
}

# A macro output over its load limit at sign-off parasitics gets a buffer
# beside it. The resizer reads the load on its own wire estimate, finds it
# under the limit and leaves the pin: in run E1 an SRAM's A_DOUT[16] stayed
# at 65.35 fF against 64 fF through every round, and sign-off failed on it.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set text [sta::redirect_string_end]
set macro_buffers 0
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set inserted [insert_buffer -buffer_cell $::env(MEND_BUFFER) -net [get_full_name [get_nets -of_objects $pin]] \
    -location $location -buffer_name eco_macro_buffer -net_name eco_macro_net]
  incr macro_buffers
  set channel [open $report a]
  puts $channel [format "macro output over its load limit: %s, buffer %s (%s) at (%.1f %.1f)" $name \
    [get_full_name $inserted] $::env(MEND_BUFFER) {*}$location]
  close $channel
}
set channel [open $report a]
puts $channel "macro outputs buffered     $macro_buffers"
close $channel

# A macro input over its slew limit at sign-off parasitics gets a buffer
# beside it too, for the same reason: in run C20 the tile SRAM's A_DIN[45]
# read 0.5968 ns against its 0.5952 ns limit through all three rounds, and
# the partition's sign-off failed on it.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set input_buffers 0
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set inserted [insert_buffer -buffer_cell $::env(MEND_BUFFER) -net [get_full_name [get_nets -of_objects $pin]] \
    -load_pins [list $name] -location $location -buffer_name eco_macro_input -net_name eco_macro_input_net]
  incr input_buffers
  set channel [open $report a]
  puts $channel [format "macro input over its slew limit: %s, buffer %s (%s) at (%.1f %.1f)" $name \
    [get_full_name $inserted] $::env(MEND_BUFFER) {*}$location]
  close $channel
}
set channel [open $report a]
puts $channel "macro inputs buffered      $input_buffers"
close $channel

repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)

# A resized cell keeps its lock and would overlap its neighbours
foreach entry $locked {
  lassign $entry inst master
  if {[[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach entry $locked {
  [lindex $entry 0] setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------

# A trunk net keeps its FIXED wiring while its pins stay as they were. One
# whose pins changed loses its wires and is routed again by the trunk-only
# pass, because the general route joins tree pins by Metal2 and Metal3 legs
# (199 segments in run K1, where every trunk was rerouted here).
set after [net_signatures]
set touched 0
set trunks 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    incr trunks
  }
  incr touched
}
global_route -end_incremental
global_connect
check_placement -verbose

# The trunk pass reads its access points from this database. Without them
# its router stopped on the new cells' pins (mend stage of the top, run K3).
if {$trunks} {
  pin_access
}

set channel [open $report a]
puts $channel "nets rerouted             $touched"
puts $channel "trunk nets rerouted       $trunks"
close $channel
write_stage_db $::env(OUTPUT)
