# ============================================================================
# top_clock.tcl : core_clk trunk of the top and tree nets
# ============================================================================

# Sourced by cts.tcl ahead of the tree builder. The trunk runs from the
# south-west pin up the west channel, along the spine's south edge to a
# root at the die centre, and from there to the partition clock pins and
# to one tap for the top's own sinks. The tree builder then only sees the
# tap, the gated nets and ring_clk, so it leaves the trunk as placed.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
set trunk_step   600.0
set edge_offset  27.0
set ::trunk_cell $::clock_root_buffer

set die      [$block getDieArea]
set core     [$block getCoreArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

set partitions  {}
set spine_south 0.0
set spine_north [expr {[$die yMax] / double($dbu)}]
set west_edge   [expr {[$die xMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION)} {
    continue
  }
  lappend partitions $inst
  set box [$inst getBBox]
  if {[$box yMax] / double($dbu) < $centre_y} {
    set spine_south [expr {max($spine_south, [$box yMax] / double($dbu))}]
  } else {
    set spine_north [expr {min($spine_north, [$box yMin] / double($dbu))}]
  }
  set west_edge [expr {min($west_edge, [$box xMin] / double($dbu))}]
}

# The root goes just below whatever macro holds the die centre
set root_x $centre_x
set root_y $centre_y
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set reach [expr {$::env(MACRO_HALO) * $dbu}]
  if {$centre_x * $dbu > [$box xMin] - $reach && $centre_x * $dbu < [$box xMax] + $reach
      && $centre_y * $dbu > [$box yMin] - $reach && $centre_y * $dbu < [$box yMax] + $reach} {
    set root_y [expr {([$box yMin] - $reach) / double($dbu) - 8.0}]
  }
}

# ----------------------------------------------------------------------------
# Trunk from the pin to the root
# ----------------------------------------------------------------------------
proc trunk_buffer {net name x y {loads {}}} {
  set options [list -buffer_cell $::trunk_cell -net $net -location [list $x $y] \
    -buffer_name $name -net_name $name]
  if {[llength $loads]} {
    lappend options -load_pins $loads
  }
  set inst [get_full_name [insert_buffer {*}$options]]
  set buffer [[ord::get_db_block] findInst $inst]
  lappend ::trunk_buffers $inst

  # The tree builder skips a net whose driver it takes for one of its own
  # buffers (CTS-0105), which a buffer from insert_buffer is by its source
  # type. The trunk buffers are marked as netlist cells instead.
  $buffer setSourceType NETLIST
  return [[[$buffer findITerm X] getNet] getName]
}

set ::trunk_buffers {}
set entry_x [expr {$west_edge + 5.0}]
set spine_y [expr {$spine_south + $edge_offset}]
set path    [expr {($root_x - $entry_x) + abs($root_y - $spine_y)}]
set stages  [expr {int(ceil($path / $trunk_step))}]

set net [[[$block findBTerm $::env(CORE_CLOCK_PORT)] getNet] getName]
set net [trunk_buffer $net clock_trunk_0 $entry_x $spine_y]
for {set stage 1} {$stage < $stages} {incr stage} {
  set distance [expr {$stage * $path / $stages}]
  set x [expr {min($entry_x + $distance, $root_x)}]
  set y [expr {$spine_y + max(0.0, $entry_x + $distance - $root_x) * ($root_y > $spine_y ? 1 : -1)}]
  set net [trunk_buffer $net clock_trunk_$stage $x $y]
}
set root_net [trunk_buffer $net clock_root $root_x $root_y]

# ----------------------------------------------------------------------------
# Partition feeds and the top's tap
# ----------------------------------------------------------------------------
set north_pins {}
set south_pins {}
foreach inst $partitions {
  set pin [get_pins "[$inst getName]/$::env(CORE_CLOCK_PORT)"]
  if {[[$inst getBBox] yMin] / double($dbu) > $centre_y} {
    lappend north_pins $pin
  } else {
    lappend south_pins $pin
  }
}
set ::partition_feed_nets [list \
  [trunk_buffer $root_net clock_north $root_x [expr {$spine_north - $edge_offset}] $north_pins] \
  [trunk_buffer $root_net clock_south $root_x [expr {$spine_south + $edge_offset}] $south_pins]]

set top_pins {}
foreach pin [get_pins -of_objects [get_nets $root_net]] {
  if {[get_property $pin direction] eq "input"
      && [get_full_name [get_cells -of_objects $pin]] ni $::trunk_buffers} {
    lappend top_pins $pin
  }
}
set tap_net [trunk_buffer $root_net clock_tap [expr {$root_x - 20.0}] $root_y $top_pins]
puts "top_clock: [llength $::trunk_buffers] trunk buffers, [llength $top_pins] sinks on the tap"

# ----------------------------------------------------------------------------
# Nets for the tree builder
# ----------------------------------------------------------------------------

# Nets behind a clock gate get a tree only if listed
set ::top_tree_nets [list $tap_net [[[$block findBTerm ring_clk] getNet] getName]]
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend ::top_tree_nets [[$gated getNet] getName]
  }
}

# ----------------------------------------------------------------------------
# Trunk rule on the partition feeds
# ----------------------------------------------------------------------------

# The tree's own rule loop only takes nets that drive tree buffers, and
# these two drive the partition clock pins
proc top_partition_feed_rule {rule} {
  foreach name $::partition_feed_nets {
    [[ord::get_db_block] findNet $name] setNonDefaultRule $rule
  }
}

# ----------------------------------------------------------------------------
# Balance after the tree
# ----------------------------------------------------------------------------
# The builder balances each listed net on its own, so the gated branches,
# the node-table clocks and the partitions came out 1.1 ns apart over both
# levels (run T6). Early sinks therefore get one clock buffer a pass until
# every core_clk sink, the partitions' registers included, lies within the
# window below the latest. The builder's command is wrapped, so that this
# runs right after it and ahead of the repairs that read the tree.
set balance_window 0.55
set balance_passes 10
set balance_step   0.25
set late_derate    [expr {1.05 * 1.07}]

# The partitions' own insertion delay, from their slow timing view, with
# the long-life grade's late cell derate that the top applies to it
set channel [open [lsearch -inline $::env(LIBERTY_SLOW) *$::env(PARTITION)_slow.lib]]
set view [read $channel]
close $channel
set clock_pin [string range $view [string first "pin(\"$::env(CORE_CLOCK_PORT)\")" $view] end]
foreach {type name} {min_clock_tree_path partition_early max_clock_tree_path partition_late} {
  if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" \
        $clock_pin -> value]} {
    error "top_clock: no $type arc on $::env(CORE_CLOCK_PORT) in the partition's slow view"
  }
  set ::$name [expr {$value * $late_derate}]
}

# Register, macro and partition clock pins of core_clk, each with its
# earliest and latest arrival
proc clock_sink_arrivals {} {
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {"core_clk" ni [lmap clock [get_property $pin clock_domains] {get_full_name $clock}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) >= 1e6} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(PARTITION)} {
      dict set arrivals [get_full_name $pin] [list [expr {$arrival + $::partition_early}] \
        [expr {$arrival + $::partition_late}]]
    } else {
      dict set arrivals [get_full_name $pin] [list $arrival $arrival]
    }
  }
  return $arrivals
}

proc iterm_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Sinks below a tree net, through buffers and gates
proc subtree_sinks {net} {
  if {[dict exists $::subtree $net]} {
    return [dict get $::subtree $net]
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [get_full_name [iterm_pin $iterm]]
    if {[dict exists $::arrivals $name]} {
      lappend sinks $name
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"
          && [sta::is_clock [iterm_pin $output]]} {
        lappend sinks {*}[subtree_sinks [$output getNet]]
      }
    }
  }
  dict set ::subtree $net $sinks
  return $sinks
}

proc arrival_range {sinks} {
  set early inf
  set late -inf
  foreach sink $sinks {
    lassign [dict get $::arrivals $sink] first last
    set early [expr {min($early, $first)}]
    set late [expr {max($late, $last)}]
  }
  return [list $early $late]
}

proc delay_buffers {net count loads} {
  set driver [$net getFirstOutput]
  set box [expr {$driver ne "NULL" ? [$driver getBBox] : [[lindex [$net getITerms] 0] getBBox]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set name [get_full_name [get_nets -of_objects [iterm_pin [expr {$driver ne "NULL" ? $driver : [lindex [$net getITerms] 0]}]]]]
  # A buffer of the driver's own drive adds about one stage of the tree
  set master [expr {$driver ne "NULL" ? [[[$driver getInst] getMaster] getName] : ""}]
  if {$master ni $::clock_buffers} {
    set master [lindex $::clock_buffers end]
  }
  for {set index 0} {$index < $count} {incr index} {
    set options [list -buffer_cell $master -net $name -location $location \
      -buffer_name clock_balance -net_name clock_balance]
    if {[llength $loads]} {
      lappend options -load_pins $loads
    }
    set inst [insert_buffer {*}$options]
    set output [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]]
    if {$name in $::partition_feed_nets} {
      lappend ::partition_feed_nets $output
    }
    set name $output
    set loads {}
    incr ::balance_buffers
  }
}

# A branch whose sinks all come early is delayed at its root, by one buffer
# a pass while its latest sink stays clear of the latest. Otherwise the search goes down the tree,
# and early sinks on a mixed leaf net get a buffer of their own.
proc balance_branch {net} {
  lassign [arrival_range [subtree_sinks $net]] early late
  if {$early >= $::balance_floor} {
    return
  }
  if {$late + $::balance_step <= $::balance_latest} {
    delay_buffers $net 1 {}
    return
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [get_full_name [iterm_pin $iterm]]
    if {[dict exists $::arrivals $name]} {
      lassign [dict get $::arrivals $name] first last
      if {$first < $::balance_floor && $last + $::balance_step <= $::balance_latest} {
        lappend loads $name
      }
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"
          && [sta::is_clock [iterm_pin $output]]} {
        balance_branch [$output getNet]
      }
    }
  }
  if {[llength $loads]} {
    delay_buffers $net 1 $loads
  }
}

proc balance_clock_sinks {} {
  set block [ord::get_db_block]
  set root [$block findNet $::root_net]
  set ::balance_buffers 0
  set_propagated_clock [all_clocks]
  for {set pass 1} {$pass <= $::balance_passes} {incr pass} {
    estimate_parasitics -placement
    set ::arrivals [clock_sink_arrivals]
    set ::subtree [dict create]
    set ranges [arrival_range [dict keys $::arrivals]]
    set ::balance_latest [lindex $ranges 1]
    set ::balance_floor [expr {$::balance_latest - $::balance_window}]
    puts [format "top_clock: balance pass %d, core_clk sinks from %.3f to %.3f ns, %d buffers so far" \
      $pass {*}$ranges $::balance_buffers]
    set before $::balance_buffers
    balance_branch $root
    if {$::balance_buffers == $before} {
      break
    }
  }
  puts "top_clock: $::balance_buffers balance buffers"
}

rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
  build_clock_tree {*}$args
  balance_clock_sinks
}
