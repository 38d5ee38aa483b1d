# ============================================================================
# check_clock.tcl : clock slew, insertion delay and skew limits
# ============================================================================

source flow/common.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
read_spef $::env(SPEF)

set corner $::env(CORNER)
set mode   $::env(SIGNOFF_MODE)
set block  [ord::get_db_block]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set slew_limit      0.4
set insertion_limit 5.1
set skew_limit      0.7
set partition_share 0.5

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------

# A net is in the tree when the timer sees a clock at its driver. Every pin
# on it then counts: tree buffers, gates, register and macro clock pins.
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "no timing pin for $name"
  }
  return $pin
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set tree_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    if {![llength $bterms] || [[lindex $bterms 0] getName] ni $clock_ports} {
      continue
    }
  } elseif {![sta::is_clock [sta_pin $driver]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend tree_pins [sta_pin $iterm]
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
# Insertion delay and skew at the sinks
# ----------------------------------------------------------------------------
# Registers of unrelated clocks have no skew between them, so each clock's
# sinks are judged apart. A partition's clock pin is no sink: its registers
# are judged with the partition and over both levels by the flat check.
set arrivals [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(PARTITION)} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) >= 1e6} {
    continue
  }
  foreach clock [get_property $pin clock_domains] {
    dict lappend arrivals [get_full_name $clock] $arrival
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
  lappend lines "FAIL slew    $mode $corner: no clock tree pin found"
} else {
  lappend lines [format "%s slew    %-5s %-4s worst %.3f ns (limit %.2f) at %s, %d of %d pins over" \
    [verdict [expr {$over_slew == 0}]] $mode $corner $worst_slew $slew_limit $worst_pin $over_slew [llength $tree_pins]]
}
if {$corner eq "slow"} {
  if {![dict size $arrivals]} {
    lappend lines "FAIL insertion $mode $corner: no clocked sink"
  }
  dict for {clock sinks} $arrivals {
    set latest   [tcl::mathfunc::max {*}$sinks]
    set earliest [tcl::mathfunc::min {*}$sinks]
    set skew     [expr {$latest - $earliest}]
    lappend lines [format "%s insertion %-5s %-4s %-8s %.3f ns (limit %.2f) over %d sinks" \
      [verdict [expr {$latest <= $insertion_limit}]] $mode $corner $clock $latest $insertion_limit [llength $sinks]]
    lappend lines [format "%s skew    %-5s %-4s %-8s %.3f ns (limit %.2f), earliest sink %.3f ns" \
      [verdict [expr {$skew <= $skew_limit}]] $mode $corner $clock $skew $skew_limit $earliest]
    # The partition's share of the limit (the specification's clock tree
    # section); the top's share is judged flat, against the partitions
    if {$::env(LEVEL_KIND) eq "partition"} {
      lappend lines [format "%s share   %-5s %-4s %-8s %.3f ns (share %.2f)" \
        [verdict [expr {$skew <= $partition_share}]] $mode $corner $clock $skew $partition_share]
    }
  }
}

set channel [open $::env(REPORT) a]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
