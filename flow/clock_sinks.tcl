# ============================================================================
# clock_sinks.tcl : core_clk sink arrivals of the top by class
# ============================================================================

source flow/common.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Without a SPEF the sinks are read on the balance stage's estimate, clock
# wires as Metal4, for the table of estimated against routed arrivals
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted parasitics"
} else {
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as Metal4"
}

# Partition registers lie behind each clock pin by the view's clock tree
# paths, derated like any cell of the top: the grade's 1.1235 at the slow
# corner and 1.05 at the others
set late_derate [expr {$::env(SIGNOFF_ROLE) eq "slow" ? 1.05 * 1.07 : 1.05}]
set channel [open [lsearch -inline $::env(LIBERTY) *$::env(PARTITION)_*.lib]]
set view [read $channel]
close $channel
set clock_pin [string range $view [string first "pin(\"$::env(CORE_CLOCK_PORT)\")" $view] end]
foreach {type name} {min_clock_tree_path partition_early max_clock_tree_path partition_late} {
  if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" \
        $clock_pin -> value]} {
    error "clock_sinks: no $type arc on $::env(CORE_CLOCK_PORT) in the partition's view"
  }
  set $name [expr {$value * $late_derate}]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Registers are grouped by their unit and by the clock gate above them
proc gate_above {pin} {
  set net [get_nets -of_objects $pin]
  for {set level 0} {$level < 20} {incr level} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return "free"
    }
    set cell [get_cells -of_objects $driver]
    if {[string match *lgcp* [get_property $cell ref_name]]} {
      return [regsub {\.u_cell$} [get_full_name $cell] {}]
    }
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} {
      return "free"
    }
    set net [get_nets -of_objects $input]
  }
  return "free"
}

set classes [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {"core_clk" ni [lmap clock [get_property $pin clock_domains] {get_full_name $clock}]} {
    continue
  }
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *lgcp* $ref]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) >= 1e6} {
    error "clock_sinks: no arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  if {$ref eq $::env(PARTITION)} {
    dict lappend classes "partition clock pins" $arrival $arrival
    dict lappend classes "partition clock pin [get_full_name [get_cells -of_objects $pin]]" $arrival $arrival
    dict lappend classes "partition registers" [expr {$arrival + $partition_early}] \
      [expr {$arrival + $partition_late}]
  } elseif {[string match RM_* $ref]} {
    if {[string match *gen_table* $name]} {
      dict lappend classes "node tables" $arrival $arrival
    } elseif {[string match *score_memory* $name]} {
      dict lappend classes "score memory" $arrival $arrival
    } else {
      dict lappend classes "kernel buffers" $arrival $arrival
    }
  } else {
    set unit [join [lrange [split [regsub {\$.*$} $name {}] .] 0 end-1] .]
    if {$unit eq ""} {
      set unit "top level"
    }
    set gate [gate_above $pin]
    set label [expr {$gate eq "free" ? "registers $unit" : "registers behind $gate"}]
    dict lappend classes $label $arrival $arrival
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set channel [open $::env(REPORT) w]
puts $channel "core_clk sinks at $::env(SIGNOFF_CORNER), $parasitics, ns"
puts $channel [format "%-88s %6s %7s %7s" class sinks first last]
set first inf
set last -inf
set top_first inf
set top_last -inf
foreach label [lsort [dict keys $classes]] {
  set values [dict get $classes $label]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $channel [format "%-88s %6d %7.3f %7.3f" $label [expr {[llength $values] / 2}] $low $high]
  if {![string match "partition clock pin*" $label]} {
    set first [expr {min($first, $low)}]
    set last [expr {max($last, $high)}]
  }
  if {![string match "partition*" $label]} {
    set top_first [expr {min($top_first, $low)}]
    set top_last [expr {max($top_last, $high)}]
  }
}
lassign [dict get $classes "partition registers"] span_first span_last
foreach value [dict get $classes "partition registers"] {
  set span_first [expr {min($span_first, $value)}]
  set span_last [expr {max($span_last, $value)}]
}
set pins [dict get $classes "partition clock pins"]
set pin_spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
set outside [expr {max(0.0, $span_first - $top_first, $top_last - $span_last)}]
puts $channel [format "all sinks from %.3f to %.3f ns, spread %.3f ns" $first $last [expr {$last - $first}]]
puts $channel [format "top sinks from %.3f to %.3f ns, spread %.3f ns" $top_first $top_last [expr {$top_last - $top_first}]]
puts $channel [format "partition clock pins within %.3f ns" $pin_spread]

# The top's sinks must lie inside the span of the partitions' registers
puts $channel [format "%s top sinks %.3f to %.3f ns, partitions' registers %.3f to %.3f ns, %.3f ns outside" \
  [expr {$outside > 0.0 ? "FAIL" : "PASS"}] $top_first $top_last $span_first $span_last $outside]
close $channel
