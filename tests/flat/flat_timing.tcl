# ============================================================================
# flat_timing.tcl : top and partitions timed as one netlist
# ============================================================================

sta::set_thread_count 4
set mode   $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)
set report $::env(REPORT_DIR)/${mode}_$corner

foreach name {LIBERTY TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC_FILE PARTITION_INSTANCES} {
  if {![llength $::env($name)]} {
    error "$name names no file or instance"
  }
}
foreach path [concat $::env(LIBERTY) $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) \
                $::env(TOP_SPEF) $::env(PARTITION_SPEF) $::env(SDC_FILE)] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# No Liberty of the partition is read, so that each instance links to the
# partition's own netlist and not to its timing model.
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
sta::redirect_string_begin
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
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

set instances $::env(PARTITION_INSTANCES)
foreach instance $instances {
  if {![llength [get_cells -quiet $instance/*]]} {
    error "$instance is linked as a black box"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Read under -path, each partition's port net is merged into the top's net.
# A coupling cap that the reader grounds is then dropped on the port node,
# whose net it takes for the top's, so coupling is kept and left for the
# delay calculator to ground. Run C19 lost 0.384 pF so on 192 of the 632
# boundary nets at slow, up to 0.006 pF a net.
read_spef -keep_capacitive_coupling $::env(TOP_SPEF)
foreach instance $instances {
  read_spef -keep_capacitive_coupling -path $instance $::env(PARTITION_SPEF)
}

# ----------------------------------------------------------------------------
# Boundary nets
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] boundary_caps.tcl]
lassign [boundary_caps $instances $::env(TOP_SPEF) $::env(PARTITION_SPEF) ${report}_boundary.txt 0.0001] \
  boundary_over boundary_summary

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC reads the same mode and corner variables as sign-off. A warning of
# an object not found fails the run, because the timer drops that constraint.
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
# Derates in effect
# ----------------------------------------------------------------------------
write_sdc -digits 4 $report.sdc
set channel [open $report.sdc]
set derates [lsearch -all -inline -regexp [split [read $channel] \n] {^set_timing_derate}]
close $channel
if {![llength $derates]} {
  error "the timer holds no derate in mode $mode at $corner"
}
set channel [open ${report}_derates.txt w]
puts $channel "derates in effect, mode $mode, corner $corner, $::env(SDC_FILE)"
puts $channel [join $derates \n]
close $channel

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]

# A driver whose net is only partly annotated is timed on a wrong load. Run
# C3 had 23, from a buffer and a net of one name in the top's netlist, and
# still read positive slack. The four wholly unannotated drivers of T12 and
# C3 are listed in the report.
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no parasitic annotation summary in mode $mode at $corner"
}
set negative {}
if {$partial} {
  lappend negative "$partial drivers with partial parasitics"
}
if {$boundary_over} {
  lappend negative $boundary_summary
}

set channel [open $report.txt w]
puts $channel "flat $::env(DESIGN_NAME) with $instances, mode $mode, corner $corner, propagated clocks"
puts $channel "top        $::env(TOP_NETLIST) $::env(TOP_SPEF)"
puts $channel "partition  $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)"
puts $channel [string trim $annotation]
puts $channel $boundary_summary
puts $channel ""
puts $channel [format "%-6s %10s %10s %10s" check "WNS (ns)" "TNS (ns)" endpoints]
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  puts $channel [format "%-6s %10.3f %10.3f %10d" $check $worst $total $count]
  if {$worst < 0} {
    lappend negative "$check [format %.3f $worst] ns"
  }
}
close $channel

# ----------------------------------------------------------------------------
# Paths across a partition boundary
# ----------------------------------------------------------------------------
set boundary [get_pins -quiet [lmap instance $instances { string cat $instance /* }]]
if {![llength $boundary]} {
  error "no boundary pins on $instances"
}
foreach side {max min} {
  report_checks -path_delay $side -through $boundary -group_path_count 10 -format end -digits 3 >> $report.txt
  report_checks -path_delay $side -through $boundary -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $report.txt
}
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report.txt

# ----------------------------------------------------------------------------
# Slack at the partition ports
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] port_slack.tcl]
port_slack $instances ${report}_ports.txt
reference_arrivals ${report}_reference.txt

# ----------------------------------------------------------------------------
# Clock tree over both levels
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] flat_clock.tcl]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set channel [open $report.txt a]
if {[llength $negative]} {
  puts $channel "FAIL flat timing $mode $corner: [join $negative {, }]"
} else {
  puts $channel "PASS flat timing $mode $corner"
}
close $channel
if {[llength $negative]} {
  error "negative slack in mode $mode at $corner: [join $negative {, }]"
}
