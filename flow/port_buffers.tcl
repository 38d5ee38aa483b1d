# ============================================================================
# port_buffers.tcl : output buffers held at their pins
# ============================================================================

# Sourced by place.tcl in the partition
buffer_ports -outputs -buffer_cell $::env(OUTPUT_PORT_BUFFER) -max_utilization $::env(MAX_UTILIZATION)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Buffers to their pins
# ----------------------------------------------------------------------------
set port_buffers {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    error "port_buffers: output [$port getName] has no net"
  }
  set buffer NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $::env(OUTPUT_PORT_BUFFER)} {
    error "port_buffers: output [$port getName] is not driven by an $::env(OUTPUT_PORT_BUFFER)"
  }

  # The pin's centre pulled onto the core, which the legalizer then moves
  # onto the nearest free sites
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {([$pin_box xMin] + [$pin_box xMax] - $width) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax] - $height) / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, $y))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers [list $buffer $port]
}
if {![llength $port_buffers]} {
  error "port_buffers: no output ports"
}

# ----------------------------------------------------------------------------
# Legalized and held
# ----------------------------------------------------------------------------

# The buffers are fixed but not marked dont_touch, because repair must still
# buffer the long nets that reach them from the logic
detailed_placement
set farthest 0
set farthest_port ""
foreach entry $port_buffers {
  lassign $entry buffer port
  $buffer setPlacementStatus FIRM
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set output [lindex [lmap iterm [$buffer getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set iterm
  }] 0]
  lassign [$output getAvgXY] found x y
  set distance [expr {(abs($x - ([$pin_box xMin] + [$pin_box xMax]) / 2) \
    + abs($y - ([$pin_box yMin] + [$pin_box yMax]) / 2)) / double($dbu)}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_port [$port getName]
  }
}
puts [format "port_buffers: %d outputs behind %s held at their pins, farthest %.2f um (%s)" \
  [llength $port_buffers] $::env(OUTPUT_PORT_BUFFER) $farthest $farthest_port]

# Each output's driver is still a held buffer of the chosen drive
proc check_port_buffers {} {
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} {
      continue
    }
    set driver NULL
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] getName] ne $::env(OUTPUT_PORT_BUFFER)
        || [$driver getPlacementStatus] ne "FIRM"} {
      error "port_buffers: output [$port getName] has lost its held $::env(OUTPUT_PORT_BUFFER)"
    }
  }
}
