# ============================================================================
# abstract_compare.tcl : top on partition models against flat timing
# ============================================================================

sta::set_thread_count 4
set mode      $::env(SIGNOFF_MODE)
set corner    $::env(SIGNOFF_CORNER)
set report    $::env(REPORT_DIR)/${mode}_$corner
set instances $::env(PARTITION_INSTANCES)

# A difference beyond this fails the comparison. It allows for the model's
# delay arcs taking the cell derate on the partition's own wires (7% more
# than the net derate at the slow corner, on up to 0.3 ns of wire) and a
# few picoseconds of table interpolation.
set tolerance 0.025

foreach name {LIBERTY MODEL TOP_NETLIST TOP_SPEF SDC_FILE FLAT_PORTS FLAT_REFERENCE PARTITION_INSTANCES} {
  if {![llength $::env($name)]} {
    error "$name names no file or instance"
  }
}
foreach path [concat $::env(LIBERTY) $::env(MODEL) $::env(TOP_NETLIST) $::env(TOP_SPEF) \
                $::env(SDC_FILE) $::env(FLAT_PORTS) $::env(FLAT_REFERENCE)] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# ----------------------------------------------------------------------------
# Top on the partition's timing model
# ----------------------------------------------------------------------------
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_liberty $::env(MODEL)
sta::redirect_string_begin
read_verilog $::env(TOP_NETLIST)
set failed [catch {link_design $::env(DESIGN_NAME)} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  error "linking $::env(DESIGN_NAME) failed: $message"
}
set missing [regexp -all -line -inline {module (\S+) not found} $text]
if {[llength $missing]} {
  error "linked as black boxes, with no Liberty cell or module: [lsort -unique [lmap {line name} $missing { set name }]]"
}

foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell is_hierarchical]} {
    error "$instance is not linked to the partition's timing model"
  }
}

read_spef $::env(TOP_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# As in the flat run, so that both see the same clocks, modes and derates
set ::SIGNOFF_MODE   $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE   $::env(SIGNOFF_ROLE)
set ::clock_tree_built 1

sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC_FILE)} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  error "reading $::env(SDC_FILE) failed: $message"
}
set unmatched [regexp -all -line {^\[?Warning:? .*(not found|no valid objects)} $text]
incr unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $text]
if {$unmatched} {
  error "$unmatched constraint(s) in $::env(SDC_FILE) match nothing"
}

# ----------------------------------------------------------------------------
# Slack at the partition ports
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] port_slack.tcl]
port_slack $instances ${report}_ports.txt
reference_arrivals ${report}_reference.txt

# ----------------------------------------------------------------------------
# Budgets at the top's ports, read against the flat run's reference
# ----------------------------------------------------------------------------

# A path between a partition port and a top port takes the top port's budget
# from the reference register's clock arrival, which the two views choose
# differently (0.10 ns apart at slow in run C9). Such paths are read again
# with the flat run's arrival, so that both views judge one budget. The timer
# takes the reference's late arrival on a late path and its early arrival on
# an early one, for input and output delays alike.
set flat_reference  [read_reference_arrivals $::env(FLAT_REFERENCE)]
set model_reference [read_reference_arrivals ${report}_reference.txt]

proc reference_shift {clock side} {
  set index [expr {$side eq "late" ? 0 : 1}]
  if {![dict exists $::flat_reference $clock] || ![dict exists $::model_reference $clock]} {
    error "no reference arrival of $clock in both views"
  }
  return [expr {[lindex [dict get $::flat_reference $clock] $index] - [lindex [dict get $::model_reference $clock] $index]}]
}

proc referenced_slack {pin direction delay} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 200 \
      -endpoint_path_count 200 -unique_paths_to_endpoint]
  } else {
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 200 -endpoint_path_count 1]
  }
  set worst {}
  set shifted 0
  foreach path $paths {
    set slack [get_property $path slack]
    # A path bounded by set_max_delay alone has no clock and no reference
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {$direction eq "input" && $start_clock ne "NULL" && [[get_property $path startpoint] is_top_level_port]} {
      set clock [get_name $start_clock]
      set slack [expr {$delay eq "max" ? $slack - [reference_shift $clock late] : $slack + [reference_shift $clock early]}]
      set shifted 1
    } elseif {$direction eq "output" && $end_clock ne "NULL" && [[get_property $path endpoint] is_top_level_port]} {
      set clock [get_name $end_clock]
      set slack [expr {$delay eq "max" ? $slack + [reference_shift $clock late] : $slack - [reference_shift $clock early]}]
      set shifted 1
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $shifted $worst]
}

set channel [open ${report}_ports.txt]
set header [gets $channel]
set rows [split [string trim [read $channel]] \n]
close $channel
set referenced 0
set channel [open ${report}_ports.txt w]
puts $channel $header
foreach line $rows {
  lassign $line instance port direction setup hold
  set values [list $setup $hold]
  if {[string is double -strict $setup] || [string is double -strict $hold]} {
    set pin [get_pins $instance/$port]
    set loads [expr {$direction eq "input" ? [list $pin] : [port_loads $instance $pin outside]}]
    foreach index {0 1} delay {max min} {
      if {![string is double -strict [lindex $values $index]]} {
        continue
      }
      set worst {}
      set shifted 0
      foreach load $loads {
        lassign [referenced_slack $load $direction $delay] moved value
        set shifted [expr {$shifted || $moved}]
        if {$value ne "" && ($worst eq "" || $value < $worst)} {
          set worst $value
        }
      }
      if {$shifted} {
        lset values $index [slack_text $worst]
        incr referenced
      }
    }
  }
  puts $channel [format "%-10s %-20s %-6s %10s %10s" $instance $port $direction {*}$values]
}
close $channel

proc read_ports {path} {
  set channel [open $path]
  gets $channel
  set rows [dict create]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 5} {
      error "unparsed line in $path: $line"
    }
    lassign $line instance port direction setup hold
    dict set rows $instance/$port [list $direction $setup $hold]
  }
  close $channel
  return $rows
}
set flat [read_ports $::env(FLAT_PORTS)]
set abstract [read_ports ${report}_ports.txt]

# The model lists its supply pins as plain inputs, which the netlist lacks.
# A port known to one view only must be untimed there.
set faults {}
foreach {view rows other} [list flat $flat $abstract model $abstract $flat] {
  dict for {name row} $rows {
    if {![dict exists $other $name]} {
      if {[lindex $row 1] ni {open -} || [lindex $row 2] ni {open -}} {
        lappend faults "$name is timed in the $view view and missing in the other"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Comparison by instance and direction
# ----------------------------------------------------------------------------

# A port timed in one view and not in the other fails, since one of them
# then misses a path. Beside the tolerance, the specification's rule holds
# that a view never reads a port optimistic in hold: any hold reading of the
# model above the flat run's fails, at the slack files' 0.0001 ns.
set groups [dict create]
set hold_readings 0
set hold_optimistic 0
set hold_worst 0.0
set hold_worst_at ""
dict for {name row} $flat {
  if {![dict exists $abstract $name]} {
    continue
  }
  lassign $row direction flat_setup flat_hold
  lassign [dict get $abstract $name] model_direction abstract_setup abstract_hold
  if {$model_direction ne $direction} {
    error "$name is an $direction in the flat run and an $model_direction in the model"
  }
  set instance [lindex [split $name /] 0]
  set group "$instance [expr {$direction eq "input" ? "in" : "out"}]"
  foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] abstract_slack [list $abstract_setup $abstract_hold] {
    if {($flat_slack eq "clock" && $abstract_slack eq "clock") ||
        ($flat_slack in {open -} && $abstract_slack in {open -})} {
      continue
    }
    if {![string is double -strict $flat_slack] || ![string is double -strict $abstract_slack]} {
      lappend faults "$name $check is $flat_slack in the flat run and $abstract_slack in the model"
      continue
    }
    set difference [expr {$abstract_slack - $flat_slack}]
    if {$check eq "hold"} {
      incr hold_readings
      if {$difference >= 0.00005} {
        incr hold_optimistic
        if {$difference > $hold_worst} {
          set hold_worst $difference
          set hold_worst_at $name
        }
      }
    }
    set key [list $group $check]
    if {![dict exists $groups $key]} {
      dict set groups $key [list $flat_slack $abstract_slack $difference $name 0]
    }
    lassign [dict get $groups $key] worst_flat worst_abstract worst_difference worst_port count
    if {$flat_slack < $worst_flat} {
      set worst_flat $flat_slack
    }
    if {$abstract_slack < $worst_abstract} {
      set worst_abstract $abstract_slack
    }
    if {abs($difference) > abs($worst_difference)} {
      set worst_difference $difference
      set worst_port $name
    }
    dict set groups $key [list $worst_flat $worst_abstract $worst_difference $worst_port [incr count]]
  }
}
if {![dict size $groups]} {
  error "no timed port on $instances"
}

set channel [open ${report}_compare.txt w]
puts $channel "partition ports, top on $::env(MODEL) against flat timing, mode $mode, corner $corner"
puts $channel "slack in ns, difference = model - flat (positive: the model is optimistic), tolerance [format %.3f $tolerance] ns"
puts $channel "$referenced readings through the top's ports taken against the flat run's reference arrival"
puts $channel ""
puts $channel [format "%-12s %-6s %6s %9s %9s %9s %9s  %s" group check ports flat model "diff" "worst" "at port"]
set over 0
set largest 0.0
set largest_at ""
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key group check
  lassign [dict get $groups $key] worst_flat worst_abstract worst_difference worst_port count
  puts $channel [format "%-12s %-6s %6d %9.3f %9.3f %9.3f %9.3f  %s" $group $check $count \
    $worst_flat $worst_abstract [expr {$worst_abstract - $worst_flat}] $worst_difference $worst_port]
  if {abs($worst_difference) > $tolerance} {
    incr over
  }
  if {abs($worst_difference) > abs($largest)} {
    set largest $worst_difference
    set largest_at "$worst_port $check"
  }
}
foreach fault $faults {
  puts $channel "mismatch: $fault"
}
if {$hold_optimistic} {
  puts $channel [format "hold: %d of %d readings optimistic, worst %+.4f ns at %s" \
    $hold_optimistic $hold_readings $hold_worst $hold_worst_at]
} else {
  puts $channel "hold: none of $hold_readings readings optimistic"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set summary [format "worst difference %+.3f ns at %s, %d of %d groups beyond %.3f ns" \
  $largest $largest_at $over [dict size $groups] $tolerance]
if {!$hold_readings} {
  error "no hold reading compared on $instances"
}
if {$over || [llength $faults] || $hold_optimistic} {
  set verdict "FAIL abstract $mode $corner: $summary"
  if {[llength $faults]} {
    append verdict ", [llength $faults] port(s) timed in one view only"
  }
  if {$hold_optimistic} {
    append verdict [format ", %d of %d hold readings optimistic (worst %+.4f ns at %s)" \
      $hold_optimistic $hold_readings $hold_worst $hold_worst_at]
  }
} else {
  set verdict "PASS abstract $mode $corner: $summary"
}
puts $channel $verdict
close $channel
puts $verdict
if {[string match FAIL* $verdict]} {
  error $verdict
}
