# ============================================================================
# flat_clock.tcl : clock slew, insertion delay and skew over both levels
# ============================================================================

set slew_limit      0.4
set insertion_limit 5.1
set skew_limit      0.7

# The specification's shares of the skew limit (its clock tree section): the
# registers of one partition within 0.5 ns, the four partitions' windows
# within 0.1 ns of each other, and the top's own registers inside the window
# that the partitions' registers span, which leaves 0.1 ns in reserve
# A share may be given in the environment, to run the check against another
# budget (FLAT_PARTITION_SHARE, FLAT_PIN_SHARE, FLAT_TOP_SHARE).
proc share {name value} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $value}]
}
set partition_share [share FLAT_PARTITION_SHARE 0.5]
set pin_share       [share FLAT_PIN_SHARE 0.1]
set top_share       [share FLAT_TOP_SHARE 0.0]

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

    # The shares, where the clock reaches the partitions
    set windows [dict create]
    set top {}
    foreach sink $sinks {
      lassign $sink arrival name
      set owner [lindex [split $name /] 0]
      if {$owner in $::env(PARTITION_INSTANCES) && [string first / $name] > 0} {
        dict lappend windows $owner $arrival
      } else {
        lappend top $arrival
      }
    }
    if {![dict size $windows]} {
      continue
    }
    if {[dict size $windows] != [llength $::env(PARTITION_INSTANCES)]} {
      lappend lines "FAIL flat clock share $mode $corner $clock: registers found in [dict size $windows] of [llength $::env(PARTITION_INSTANCES)] partitions"
      continue
    }
    set own_worst 0.0
    set starts {}
    set window_first 1e9
    set window_last -1e9
    dict for {owner values} $windows {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set own_worst [expr {max($own_worst, $high - $low)}]
      lappend starts $low
      set window_first [expr {min($window_first, $low)}]
      set window_last [expr {max($window_last, $high)}]
    }
    set pin_spread [expr {[tcl::mathfunc::max {*}$starts] - [tcl::mathfunc::min {*}$starts]}]
    lappend lines [format "%s flat clock share %-5s %s %-8s partition registers within %.3f ns (share %.2f)" \
      [verdict [expr {$own_worst <= $partition_share}]] $mode $corner $clock $own_worst $partition_share]
    lappend lines [format "%s flat clock share %-5s %s %-8s partitions' earliest registers within %.3f ns of each other (share %.2f)" \
      [verdict [expr {$pin_spread <= $pin_share}]] $mode $corner $clock $pin_spread $pin_share]
    if {[llength $top]} {
      set top_first [tcl::mathfunc::min {*}$top]
      set top_last [tcl::mathfunc::max {*}$top]
      set outside [expr {max(0.0, $window_first - $top_first, $top_last - $window_last)}]
      lappend lines [format "%s flat clock share %-5s %s %-8s top registers %.3f to %.3f ns, partitions' %.3f to %.3f ns, %.3f ns outside (share %.2f)" \
        [verdict [expr {$outside <= $top_share + 1e-6}]] $mode $corner $clock $top_first $top_last \
        $window_first $window_last $outside $top_share]
    }
  }
}

set channel [open ${report}_clock.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
