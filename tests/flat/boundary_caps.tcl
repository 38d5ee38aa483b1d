# ============================================================================
# boundary_caps.tcl : joined boundary nets against their two extractions
# ============================================================================

# Net totals of one SPEF, in pF, by net name and by port name
proc spef_totals {path} {
  set channel [open $path]
  set scale {}
  set names [dict create]
  set nets [dict create]
  set ports [dict create]
  set current {}
  set section {}
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -glob -- [lindex $fields 0] {
      {\*NAME_MAP} { set section names }
      {\*PORTS}    { set section ports }
      {\*C_UNIT} {
        lassign $fields -> value unit
        switch -- $unit {
          PF      { set scale $value }
          FF      { set scale [expr {$value * 1e-3}] }
          default { error "unit $unit of capacitance in $path" }
        }
      }
      {\*D_NET} {
        lassign $fields -> key total
        set current [spef_name $names $key]
        dict set nets $current $total
        set section {}
      }
      {\*CONN} { set section conn }
      {\*CAP}  { set section cap }
      {\*RES}  { set section res }
      {\*END}  {
        set current {}
        set section {}
      }
      {\*P} {
        if {$section eq "conn"} {
          dict set ports [spef_name $names [lindex $fields 1]] $current
        }
      }
      {\*[0-9]*} {
        if {$section eq "names"} {
          dict set names [lindex $fields 0] [lindex $fields 1]
        }
      }
    }
  }
  close $channel
  if {$scale eq ""} {
    error "no C_UNIT line in $path"
  }
  if {![dict size $nets]} {
    error "no D_NET in $path"
  }
  dict for {net total} $nets {
    dict set nets $net [expr {$total * $scale}]
  }
  return [dict create nets $nets ports $ports]
}

# Name map looked up, escapes removed
proc spef_name {names key} {
  if {[dict exists $names $key]} {
    set key [dict get $names $key]
  }
  return [regsub -all {\\(.)} $key {\1}]
}

# Every net on a partition port takes parts from the top's SPEF and from the
# SPEF of each partition on it. Its wire capacitance in the session must be
# the sum of those parts' totals, coupling included, which the delay
# calculator grounds.
proc boundary_caps {instances top_spef partition_spef path tolerance} {
  set top [spef_totals $top_spef]
  set partition [spef_totals $partition_spef]
  set scene [sta::cmd_scene]

  set parts [dict create]
  set objects [dict create]
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} {
        continue
      }
      dict lappend parts [get_full_name $net] [get_full_name $pin]
      dict set objects [get_full_name $net] $net
    }
  }
  if {![dict size $parts]} {
    error "no boundary net on $instances"
  }

  set channel [open $path w]
  puts $channel "boundary nets, wire capacitance in pF: top SPEF + partition SPEF against the session"
  puts $channel "tolerance [format %.4f $tolerance] pF"
  puts $channel ""
  puts $channel [format "%-52s %9s %9s %9s %9s  %s" net top partition session diff pins]
  set unwired {}
  set over 0
  set worst 0.0
  set worst_at ""
  foreach net [lsort -dictionary [dict keys $parts]] {
    set pins [dict get $parts $net]
    set top_part [expr {[dict exists $top nets $net] ? [dict get $top nets $net] : 0.0}]
    set partition_part 0.0
    foreach pin $pins {
      set port [string range $pin [expr {[string first / $pin] + 1}] end]
      if {[dict exists $partition ports $port]} {
        set partition_part [expr {$partition_part + [dict get $partition nets [dict get $partition ports $port]]}]
      } else {
        lappend unwired $pin
      }
    }
    set read [expr {[[dict get $objects $net] wire_capacitance $scene max] * 1e12}]
    set difference [expr {$read - $top_part - $partition_part}]
    puts $channel [format "%-52s %9.5f %9.5f %9.5f %+9.5f  %s" $net $top_part $partition_part $read $difference [join $pins]]
    if {abs($difference) > $tolerance} {
      incr over
    }
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_at $net
    }
  }
  set summary [format "%d of %d boundary nets beyond %.4f pF, worst %+.5f pF at %s" \
    $over [dict size $parts] $tolerance $worst $worst_at]
  puts $channel ""
  puts $channel "pins with no net in the partition's SPEF: [expr {[llength $unwired] ? [lsort -dictionary $unwired] : {none}}]"
  puts $channel $summary
  close $channel
  return [list $over $summary]
}
