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

      set inside {}
      set outside {}
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set leaf [$iterator next]
        if {![$leaf is_leaf]} {
          continue
        }
        if {[string first $instance/ [get_full_name $leaf]] == 0} {
          lappend inside $leaf
        } else {
          lappend outside $leaf
        }
      }
      $iterator finish
      set loads {}
      foreach leaf [expr {$direction eq "input" ? $inside : $outside}] {
        if {[get_property $leaf direction] eq "input"} {
          lappend loads $leaf
        }
      }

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
