# ============================================================================
# clock_paths.tcl : clock branches of the worst setup paths
# ============================================================================

source flow/common.tcl

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
set corner $::env(CORNER)
set count  $::env(PATH_COUNT)
if {![string is integer -strict $count] || $count < 1} {
  error "clock_paths: path count '$count' is not a positive integer"
}

# A session of both corners (the tree stages) times each corner in its own
# scene. A session of one corner holds only the corner of its role.
if {[info exists ::env(LIBERTY_SLOW)] && $::env(LIBERTY_SLOW) ne ""} {
  source flow/corners.tcl
  if {[catch {sta::find_scene $corner} scene] || $scene eq "NULL" || $scene eq ""} {
    error "clock_paths: corner '$corner' is not loaded in this session"
  }
  set scene_args [list -scenes $scene]
  set spef_args  [list -corner $corner]
} else {
  set roles {slow slow typ typical fast fast}
  if {![dict exists $roles $corner] || [dict get $roles $corner] ne $::env(SIGNOFF_ROLE)} {
    error "clock_paths: corner '$corner' is not the session's, whose role is '$::env(SIGNOFF_ROLE)'"
  }
  set scene_args {}
  set spef_args  {}
}

if {![file readable $::env(INPUT)]} {
  error "clock_paths: no database $::env(INPUT)"
}
read_db $::env(INPUT)
set ::clock_tree_built 1

# Parasitics come before the constraints, because the port budgets are set
# against the mean clock arrival that the SDC reads from the tree, as in
# sign-off
if {$::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    error "clock_paths: no parasitics $::env(SPEF)"
  }
  read_spef {*}$spef_args $::env(SPEF)
  set parasitics "extracted parasitics [file tail $::env(SPEF)]"
} else {
  source $::env(RC_SETTINGS)
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
read_constraints

# ----------------------------------------------------------------------------
# Path reading
# ----------------------------------------------------------------------------

# The expanded report is read back, because the timer's Tcl interface gives
# no arrival along the clock branches and no reconvergence credit.
proc report_pair {from through to} {
  set args [list -path_delay max -to $to -format full_clock_expanded -digits 4 {*}$::scene_args]
  if {$through ne ""} {
    lappend args -from [get_cells -of_objects $from] -through $through
  } else {
    lappend args -from $from
  }
  sta::redirect_string_begin
  set failed [catch {report_checks {*}$args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "clock_paths: no report from [get_full_name $from] to [get_full_name $to]: $message"
  }
  return $text
}

proc instance_of {pin} {
  return [expr {[string first / $pin] < 0 ? "" : [string range $pin 0 [string last / $pin]-1]}]
}

# Returns a dict: slack, crpr, launch and capture lists of {pin cell arrival}
proc parse_path {text start_name start_is_port end_name} {
  set number {-?[0-9]+\.[0-9]+}
  set section 0
  set result [dict create launch {} capture {} crpr 0.0 edges {}]
  set launch_done 0
  set capture_done 0
  foreach line [split $text \n] {
    if {[regexp "^\\s+($number)\\s+($number)\\s+clock \\S+ \\((rise|fall) edge\\)" $line -> delay time]} {
      incr section
      dict lappend result edges $time
      continue
    }
    if {[regexp "^\\s+($number)\\s+($number)\\s+clock reconvergence pessimism" $line -> value]} {
      dict set result crpr $value
      continue
    }
    if {[regexp "^\\s+($number)\\s+slack \\((MET|VIOLATED)\\)" $line -> value]} {
      dict set result slack $value
      continue
    }
    if {[regexp "^\\s+($number)\\s+($number)\\s+\[v^\]\\s+(\\S+)\\s+\\((\\S+)\\)" $line -> delay time pin cell]} {
      if {$section == 1 && !$launch_done} {
        if {$pin eq $start_name} {
          set launch_done 1
        } else {
          dict lappend result launch [list $pin $cell $time]
        }
      } elseif {$section == 2 && !$capture_done} {
        dict lappend result capture [list $pin $cell $time]
      }
      continue
    }
    if {$section == 2 && [regexp {clock uncertainty|library setup time|output external delay} $line]} {
      set capture_done 1
    }
  }

  if {$section != 2 || !$launch_done || ![dict exists $result slack]} {
    error "clock_paths: unreadable report for $start_name to $end_name"
  }
  lassign [dict get $result edges] launch_edge capture_edge

  # Clock port lines carry the cell field (in), so a port startpoint's clock
  # section may hold the clock port alone
  set launch {}
  foreach point [dict get $result launch] {
    lassign $point pin cell time
    if {$cell eq "in"} {
      continue
    }
    lappend launch [list $pin $cell [expr {$time - $launch_edge}]]
  }
  set capture {}
  foreach point [dict get $result capture] {
    lassign $point pin cell time
    if {$cell eq "in"} {
      continue
    }
    lappend capture [list $pin $cell [expr {$time - $capture_edge}]]
  }
  dict set result launch $launch
  dict set result capture $capture

  if {!$start_is_port} {
    if {![llength $launch] || [instance_of [lindex $launch end 0]] ne [instance_of $start_name]} {
      error "clock_paths: no launch clock pin on [instance_of $start_name]"
    }
  }
  if {[llength $capture] && [instance_of [lindex $capture end 0]] ne [instance_of $end_name]} {
    error "clock_paths: capture branch of $end_name does not end on its own clock pin"
  }
  return $result
}

# Last pin that both branches pass, or an empty list
proc common_point {path} {
  set common {}
  foreach launch [dict get $path launch] capture [dict get $path capture] {
    if {[lindex $launch 0] eq "" || [lindex $launch 0] ne [lindex $capture 0]} {
      break
    }
    set common [list [lindex $launch 0] [lindex $launch 2] [lindex $capture 2]]
  }
  return $common
}

# Clock path of a branch: every cell that is neither a buffer nor an inverter
proc branch_gates {points} {
  set gates {}
  foreach point [lrange $points 0 end-1] {
    lassign $point pin cell
    if {![dict exists $::cell_kinds $cell]} {
      set library_cell [get_lib_cells -quiet $cell]
      if {$library_cell eq ""} {
        error "clock_paths: no library cell $cell for $pin"
      }
      set plain [expr {[get_property [lindex $library_cell 0] is_buffer] || [get_property [lindex $library_cell 0] is_inverter]}]
      dict set ::cell_kinds $cell $plain
    }
    if {![dict get $::cell_kinds $cell]} {
      lappend gates [instance_of $pin]
    }
  }
  return $gates
}
set cell_kinds [dict create]

proc clock_share {path start_is_port} {
  if {$start_is_port || ![llength [dict get $path capture]]} {
    return ""
  }
  return [expr {[lindex [dict get $path launch] end 2] - [lindex [dict get $path capture] end 2] - [dict get $path crpr]}]
}

# ----------------------------------------------------------------------------
# Worst paths, derated
# ----------------------------------------------------------------------------
set path_ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack {*}$scene_args]
if {![llength $path_ends]} {
  error "clock_paths: no setup path at $corner"
}

# Pairs are taken first, since every later report frees the search's paths
set pairs {}
foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  if {$start eq "" || $end eq ""} {
    error "clock_paths: a path without a startpoint or endpoint"
  }
  lappend pairs [list $start $end [get_property $path_end slack]]
}

set rows {}
foreach pair $pairs {
  lassign $pair start end slack
  set start_is_port [expr {[get_ports -quiet [get_full_name $start]] ne ""}]
  set through [expr {$start_is_port ? "" : $start}]
  set text [report_pair $start $through $end]
  set path [parse_path $text [get_full_name $start] $start_is_port [get_full_name $end]]
  if {abs([dict get $path slack] - $slack) > 0.00006} {
    error "clock_paths: report slack [dict get $path slack] ns differs from the search's $slack ns at [get_full_name $end]"
  }
  lappend rows [list $start $through $end $start_is_port $path $text]
}

# ----------------------------------------------------------------------------
# Same pairs without the timing derates
# ----------------------------------------------------------------------------
unset_timing_derate
set plain_paths {}
foreach row $rows {
  lassign $row start through end start_is_port
  set text [report_pair $start $through $end]
  lappend plain_paths [parse_path $text [get_full_name $start] $start_is_port [get_full_name $end]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc format_ns {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.4f $value]
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc location {instance} {
  set db_instance [$::block findInst $instance]
  if {$db_instance eq "NULL"} {
    set db_instance [$::block findInst [string map {[ \\[ ] \\]} $instance]]
  }
  if {$db_instance eq "NULL"} {
    error "clock_paths: no instance $instance in the database"
  }
  set box [$db_instance getBBox]
  return [format "%8.2f %8.2f" [expr {[$box xMin] / double($::micron)}] [expr {[$box yMin] / double($::micron)}]]
}

set channel [open $::env(REPORT) w]
puts $channel "[current_design] worst $count setup paths at $corner ($::env(SIGNOFF_CORNER)), $parasitics, propagated clocks, ns"
puts $channel "launch and capture: clock arrival at the register clock pins, capture without the period"
puts $channel "clock share: launch - capture - CRPR, derated and with the derates unset; derate share is their difference"
puts $channel ""
puts $channel [format "%3s %8s %8s %8s %8s %8s %8s %8s %8s  %-s" \
  rank slack launch capture common crpr share plain derate "startpoint / endpoint / common pin"]
set rank 0
foreach row $rows plain $plain_paths {
  lassign $row start through end start_is_port path
  incr rank
  set common [expr {$start_is_port ? {} : [common_point $path]}]
  set share [clock_share $path $start_is_port]
  set plain_share [clock_share $plain $start_is_port]
  set derate_share [expr {$share eq "" ? "" : $share - $plain_share}]
  set launch_arrival [expr {$start_is_port ? "" : [lindex [dict get $path launch] end 2]}]
  set capture_arrival [expr {[llength [dict get $path capture]] ? [lindex [dict get $path capture] end 2] : ""}]
  puts $channel [format "%3d %8s %8s %8s %8s %8s %8s %8s %8s  %s" $rank \
    [format_ns [dict get $path slack]] [format_ns $launch_arrival] [format_ns $capture_arrival] \
    [format_ns [lindex $common 1]] [format_ns [dict get $path crpr]] \
    [format_ns $share] [format_ns $plain_share] [format_ns $derate_share] [get_full_name $start]]
  puts $channel [format "%76s  %s" "" [get_full_name $end]]
  puts $channel [format "%76s  %s" "" [expr {$common eq "" ? "-" : [lindex $common 0]}]]
  set launch_gates [expr {$start_is_port ? "port" : [join [branch_gates [dict get $path launch]] " "]}]
  set capture_gates [join [branch_gates [dict get $path capture]] " "]
  puts $channel [format "%76s  launch gates: %s" "" [expr {$launch_gates eq "" ? "none" : $launch_gates}]]
  puts $channel [format "%76s  capture gates: %s" "" [expr {$capture_gates eq "" ? "none" : $capture_gates}]]
}

# Worst path's branches, cell by cell, with each cell's lower left corner
set worst [lindex $rows 0 4]
set common [common_point $worst]
puts $channel ""
puts $channel "worst path clock branches (arrival late on launch, early on capture; x y of the cell's lower left corner, um)"
puts $channel [format "%-8s %-92s %-16s %8s %8s %8s" branch pin cell arrival x y]
foreach side {launch capture} {
  set shared [expr {$common ne ""}]
  foreach point [dict get $worst $side] {
    lassign $point pin cell arrival
    set label [expr {$shared ? "shared" : $side}]
    set gate [expr {[instance_of $pin] in [branch_gates [dict get $worst $side]] ? " gate" : ""}]
    puts $channel [format "%-8s %-92s %-16s %8.4f %s%s" $label $pin $cell $arrival [location [instance_of $pin]] $gate]
    if {$shared && $pin eq [lindex $common 0]} {
      set shared 0
    }
  }
}
close $channel
puts "clock_paths: $rank paths written to $::env(REPORT)"
