# ============================================================================
# clock_fanout.tcl : split clock nets above the kit's fanout limit
# ============================================================================

# The tree builder hangs every leaf cluster of a small gated tree on one
# buffer (32 leaves under the window's gate), and the Liberty fanout limit
# binds the clock too. Such a net gets one buffer of the driver's master
# for each group of loads, placed at the group's centre.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit || [llength [$net getBTerms]]} {
      continue
    }
    set driver_inst [$driver getInst]
    set driver_pin [get_pins -quiet "[$driver_inst getName]/[[$driver getMTerm] getName]"]
    if {$driver_pin eq "" || ![sta::is_clock $driver_pin]} {
      continue
    }
    set master [$driver_inst getMaster]
    if {[$master getName] ni $::clock_buffers} {
      set master [[ord::get_db] findMaster $::clock_root_buffer]
    }

    # Groups by position along the wider side of the loads' box
    set points {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $points]
    set groups [expr {([llength $points] + $limit - 1) / $limit}]
    set size [expr {([llength $points] + $groups - 1) / $groups}]

    for {set start 0} {$start < [llength $points]} {incr start $size} {
      set group [lrange $points $start [expr {$start + $size - 1}]]
      set name "clkbuf_split_${count}"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      set input ""
      set output ""
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          set input [$buffer findITerm [$mterm getName]]
        } else {
          set output [$buffer findITerm [$mterm getName]]
        }
      }
      $input connect $net
      $output connect $branch
      set sum_x 0
      set sum_y 0
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $branch
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr count
    }
    puts "split_clock_fanout: [$net getName] from [llength $loads] loads into $groups branches"
  }
  return $count
}
