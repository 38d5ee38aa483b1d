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
