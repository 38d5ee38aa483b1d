# ============================================================================
# shared_branch.tcl : clock gates that exchange data on one branch
# ============================================================================

# Sourced by cts.tcl after the tree builder and before the balance passes.
# The builder clusters sinks by place alone, so neighbouring stage gates of
# one pipeline can hang from opposite halves of the tap's tree. Their paths
# then carry the late and early derates on every tree stage below the tap,
# and pessimism removal gives back only the stages they share.

proc clock_iterm_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc signal_iterms {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set input $iterm
    } else {
      set output $iterm
    }
  }
  return [list $input $output]
}

# A tree buffer left without loads goes, and so does its driver's if that
# is left bare in turn
proc remove_bare_buffers {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set buffer [$driver getInst]
    if {[[$buffer getMaster] getName] ni $::clock_buffers || [$buffer getSourceType] eq "NETLIST"} {
      return
    }
    lassign [signal_iterms $buffer] input output
    set parent [$input getNet]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $parent
  }
}

proc new_tree_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  lassign [signal_iterms $buffer] input output
  $input connect $input_net
  $output connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

proc centre_of {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# The gates matched by pattern move to one buffer placed at their centre.
# It takes its clock from the net two tree stages above the gates that most
# of them hang from, so that the gates keep the builder's depth. Above the
# fanout limit, the buffer drives one buffer for each group of gates, taken
# in name order so that neighbouring stages share one.
proc share_clock_branch {name pattern limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
      lappend gates $inst
    }
  }
  if {[llength $gates] < 2} {
    error "shared_branch: $name matches [llength $gates] clock gates"
  }
  set gates [lmap inst [lsort -dictionary [lmap inst $gates {$inst getName}]] {$block findInst $inst}]

  # Anchor net
  set votes [dict create]
  set master ""
  foreach gate $gates {
    set leaf [[$gate findITerm CLK] getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::clock_buffers} {
      error "shared_branch: [$gate getName] is not driven by a tree buffer"
    }
    set master [[$driver getInst] getMaster]
    lassign [signal_iterms [$driver getInst]] input output
    dict incr votes [[$input getNet] getName]
  }
  set most [tcl::mathfunc::max {*}[dict values $votes]]
  lassign [centre_of $gates] centre_x centre_y
  set anchor ""
  set nearest inf
  dict for {net_name count} $votes {
    if {$count < $most} {
      continue
    }
    set box [[[$block findNet $net_name] getFirstOutput] getBBox]
    set distance [expr {abs([$box xMin] - $centre_x) + abs([$box yMin] - $centre_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set anchor $net_name
    }
  }

  # Shared buffer and its groups
  set shared [new_tree_buffer $master "clock_shared_${name}" [$block findNet $anchor] $centre_x $centre_y]
  set groups [expr {([llength $gates] + $limit - 1) / $limit}]
  set size [expr {([llength $gates] + $groups - 1) / $groups}]
  set old_leaves {}
  for {set start 0} {$start < [llength $gates]} {incr start $size} {
    set group [lrange $gates $start [expr {$start + $size - 1}]]
    set branch $shared
    if {$groups > 1} {
      lassign [centre_of $group] x y
      set branch [new_tree_buffer $master "clock_shared_${name}_[expr {$start / $size}]" $shared $x $y]
    }
    foreach gate $group {
      set clock_input [$gate findITerm CLK]
      lappend old_leaves [$clock_input getNet]
      $clock_input disconnect
      $clock_input connect $branch
    }
  }
  foreach leaf [lsort -unique $old_leaves] {
    remove_bare_buffers $leaf
  }
  puts [format "shared_branch: %s, %d gates from %s through clock_shared_%s at (%.1f, %.1f) um in %d groups" \
    $name [llength $gates] $anchor $name [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] $groups]
  return $gates
}

# A gate whose branch ends later than the group's median by more than its
# group buffer's delay is moved to the shared buffer's net, so that a deep
# gated tree does not put its stage behind the next. Called once the balance
# passes have run, with their arrival estimate.
proc level_shared_branches {} {
  estimate_clock_sinks
  foreach {name pattern} $::env(SHARED_CLOCK_BRANCHES) {
    set shared [[ord::get_db_block] findNet "clock_shared_${name}_net"]
    set ends {}
    foreach gate $::shared_gates($name) {
      lassign [arrival_range [subtree_sinks [[$gate findITerm GCLK] getNet]]] early late
      lappend ends $late
    }
    set sorted [lsort -real $ends]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    foreach gate $::shared_gates($name) late $ends {
      set clock_input [$gate findITerm CLK]
      set driver [[$clock_input getNet] getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] getName] eq "clock_shared_${name}"} {
        continue
      }
      lassign [signal_iterms [$driver getInst]] input output
      set stage [expr {[get_property [clock_iterm_pin $output] arrival_max_rise]
                       - [get_property [clock_iterm_pin $input] arrival_max_rise]}]
      if {$late - $median <= $stage} {
        continue
      }
      set loads 0
      foreach iterm [$shared getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {$loads >= $::env(CTS_CLUSTER_SIZE)} {
        continue
      }
      $clock_input disconnect
      $clock_input connect $shared
      puts [format "shared_branch: %s branch ends at %.3f ns, %.3f after the %s median, moved above %s" \
        [$gate getName] $late [expr {$late - $median}] $name [[$driver getInst] getName]]
    }
  }
  source $::env(RC_SETTINGS)
}

foreach {name pattern} $::env(SHARED_CLOCK_BRANCHES) {
  set ::shared_gates($name) [share_clock_branch $name $pattern $::env(CTS_CLUSTER_SIZE)]
}
