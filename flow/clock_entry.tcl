# ============================================================================
# clock_entry.tcl : the partition's clock entry buffer at its clock pin
# ============================================================================

# Sourced by cts.tcl in the partition, right after the tree builder. The
# builder drives its root buffer at the partition's centre straight from the
# clock pin, so the pin carried the whole 1.2 mm input trunk, 0.149 pF, and
# the partition's Liberty view held it as one lumped capacitance that the
# top's feed buffer drove without the wire's resistance (review row R16). An
# entry buffer beside the pin now drives that trunk: the pin's load is one
# buffer input and a few micrometres of wire, and the clock-to-output arcs of
# the views include the buffer as a function of the pin's transition.
#
# The buffer is the largest clock buffer drive, the tree's root drive, since
# it alone drives the trunk to the root and the partition's other first
# level branch. It is placed on the first row beside the pin and held there.

proc insert_clock_entry {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "clock_entry: no port $port_name"
  }
  set net [$port getNet]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set iterm
  }]
  if {![llength $loads]} {
    error "clock_entry: port $port_name drives no cell"
  }

  # The pin's centre, pulled inside the core, which the legalizer then
  # moves onto the nearest free sites
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - 20000, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - 5000, $y))}]
  set dbu [$block getDbUnitsPerMicron]

  set load_pins [lmap iterm $loads {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
  insert_buffer -buffer_cell $::clock_root_buffer -load_pins $load_pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_entry -net_name ${port_name}_entry

  # The command may number the names it is given, so the buffer is found as
  # the new driver of the loads
  set entry NULL
  set entry_net [[lindex $loads 0] getNet]
  foreach iterm [$entry_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set entry [$iterm getInst]
    }
  }
  if {$entry eq "NULL" || ![string match clock_entry* [$entry getName]]} {
    error "clock_entry: the entry buffer was not made"
  }
  foreach iterm [lrange $loads 1 end] {
    if {[$iterm getNet] ne $entry_net} {
      error "clock_entry: [[$iterm getInst] getName] is not on the entry buffer's net"
    }
  }
  set ::clock_entry_name [$entry getName]
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  if {$count != 1} {
    error "clock_entry: port $port_name still drives $count cell inputs"
  }
  puts [format "clock_entry: %s drives %s (%s) at %.2f %.2f um, which drives %d loads on %s" \
    $port_name [$entry getName] [[$entry getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [llength $loads] [$entry_net getName]]
  return $entry
}

# After legalization the buffer is fixed, so that later placement leaves
# it beside the pin
proc hold_clock_entry {} {
  set entry [[ord::get_db_block] findInst $::clock_entry_name]
  if {$entry eq "NULL"} {
    error "clock_entry: no entry buffer to hold"
  }
  $entry setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$entry getLocation] x y
  puts [format "clock_entry: %s legalized at %.2f %.2f um and held" [$entry getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
