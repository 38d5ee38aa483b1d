# ============================================================================
# port_slack.tcl : worst slack through each partition port
# ============================================================================

# Every path through a port crosses the flat net on that port, so the worst
# slack through an input is the worst over the net's loads inside the
# instance, and through an output the worst over its loads outside. The
# same rule holds whether the instance is linked to its netlist or to its
# timing model, whose port pins are then those loads.
proc slack_text {value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) >= 1e6} {
    return -
  }
  return [format %.4f $value]
}

# Leaf pins on a port's flat net, inside or outside the instance
proc port_leaves {instance pin side} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set leaf [$iterator next]
    if {![$leaf is_leaf]} {
      continue
    }
    set inner [expr {[string first $instance/ [get_full_name $leaf]] == 0}]
    if {$inner == ($side eq "inside")} {
      lappend found $leaf
    }
  }
  $iterator finish
  return $found
}

# Inputs among them, which end every path through the port
proc port_loads {instance pin side} {
  set loads {}
  foreach leaf [port_leaves $instance $pin $side] {
    if {[get_property $leaf direction] eq "input"} {
      lappend loads $leaf
    }
  }
  return $loads
}

proc port_slack {instances path} {
  set channel [open $path w]
  puts $channel [format "%-10s %-20s %-6s %10s %10s" instance port dir setup hold]
  set ports 0
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      set port [string range [get_full_name $pin] [string length $instance/] end]
      set direction [get_property $pin direction]
      if {$direction ni {input output}} {
        error "$instance/$port is neither input nor output"
      }

      set inside [port_leaves $instance $pin inside]
      set outside [port_leaves $instance $pin outside]
      set loads [port_loads $instance $pin [expr {$direction eq "input" ? "inside" : "outside"}]]

      # Clock ports carry the tree, not data, and an unconnected port
      # carries nothing to time
      if {[lsearch -exact [lmap leaf [concat $inside $outside] { sta::is_clock $leaf }] 1] >= 0} {
        set setup clock
        set hold clock
      } elseif {![llength $loads]} {
        set setup open
        set hold open
      } else {
        set setup {}
        set hold {}
        foreach load $loads {
          set value [get_property $load slack_max]
          if {[string is double -strict $value] && ($setup eq "" || $value < $setup)} {
            set setup $value
          }
          set value [get_property $load slack_min]
          if {[string is double -strict $value] && ($hold eq "" || $value < $hold)} {
            set hold $value
          }
        }
        set setup [slack_text $setup]
        set hold [slack_text $hold]
      }
      puts $channel [format "%-10s %-20s %-6s %10s %10s" $instance $port $direction $setup $hold]
      incr ports
    }
  }
  close $channel
  if {!$ports} {
    error "no ports found on $instances"
  }
  return $ports
}

# The top's port budgets are set against one register's clock arrival,
# the one nearest the mean of all registers (at_mean_arrival). Flat timing
# picks it among every register, the top on the partition's models among
# its own registers only.
proc reference_arrivals {path} {
  set channel [open $path w]
  puts $channel [format "%-10s %10s %10s  %s" clock late early pin]
  set count 0
  foreach {key pin} [array get ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no clock arrival at the reference pin [get_full_name $pin]"
    }
    puts $channel [format "%-10s %10.4f %10.4f  %s" $clock $late $early [get_full_name $pin]]
    incr count
  }
  close $channel
  if {!$count} {
    error "no reference pin was chosen for the port budgets"
  }
}

proc read_reference_arrivals {path} {
  set channel [open $path]
  gets $channel
  set found [dict create]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 4} {
      error "unparsed line in $path: $line"
    }
    lassign $line clock late early
    dict set found $clock [list $late $early]
  }
  close $channel
  return $found
}
