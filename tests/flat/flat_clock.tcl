# ============================================================================
# flat_clock.tcl : clock slew, insertion delay and skew over both levels
# ============================================================================

set slew_limit      0.4
set insertion_limit 5.1
set skew_limit      0.7

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
    lappend tree_pins $pin
  }
}

set worst_slew 0.0
set worst_pin  ""
set over_slew  0
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $slew_limit} {
    incr over_slew
  }
}

# ----------------------------------------------------------------------------
# Sinks by clock
# ----------------------------------------------------------------------------

# Registers of unrelated clocks have no skew between them, so each clock's
# sinks are judged apart
set arrivals [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) >= 1e6} {
    continue
  }
  foreach clock [get_property $pin clock_domains] {
    dict lappend arrivals [get_full_name $clock] [list $arrival [get_full_name $pin]]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
proc verdict {ok} {
  return [expr {$ok ? "PASS" : "FAIL"}]
}

set lines {}
if {![llength $tree_pins]} {
  lappend lines "FAIL flat clock slew $mode $corner: no clock tree pin found"
} else {
  lappend lines [format "%s flat clock slew %-5s %s worst %.3f ns (limit %.2f) at %s, %d of %d pins over" \
    [verdict [expr {$over_slew == 0}]] $mode $corner $worst_slew $slew_limit $worst_pin $over_slew [llength $tree_pins]]
}
if {$::env(SIGNOFF_ROLE) eq "slow"} {
  if {![dict size $arrivals]} {
    lappend lines "FAIL flat clock insertion $mode $corner: no clocked sink"
  }
  dict for {clock sinks} $arrivals {
    set sinks [lsort -real -index 0 $sinks]
    lassign [lindex $sinks 0] earliest first
    lassign [lindex $sinks end] latest last
    set skew [expr {$latest - $earliest}]
    lappend lines [format "%s flat clock insertion %-5s %s %-8s %.3f ns (limit %.2f) over %d sinks, at %s" \
      [verdict [expr {$latest <= $insertion_limit}]] $mode $corner $clock $latest $insertion_limit [llength $sinks] $last]
    lappend lines [format "%s flat clock skew %-5s %s %-8s %.3f ns (limit %.2f), earliest %.3f ns at %s" \
      [verdict [expr {$skew <= $skew_limit}]] $mode $corner $clock $skew $skew_limit $earliest $first]
  }
}

set channel [open ${report}_clock.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
