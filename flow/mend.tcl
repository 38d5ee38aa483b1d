# ============================================================================
# mend.tcl : buffers for the last slew and load misses
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(MEND_REPORT)

set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(SPEF)]_$corner.spef
}

# ----------------------------------------------------------------------------
# Pins near their limits
# ----------------------------------------------------------------------------

# The repair rounds leave pins whose nets run round the node-table column
# and the partitions, far longer than the resizer's Steiner estimate, so it
# sees no need to buffer them. They are listed at sign-off parasitics with
# a tightened limit, which leaves room for the rerouted wires.
set_max_transition $::env(MEND_SLEW_LIMIT) [current_design]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]

set close [open $report w]
puts $close "Pins at or over [format %.2f $::env(MEND_SLEW_LIMIT)] ns or their load limit, sign-off parasitics"
puts $close $text
close $close

set pins {}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    lappend pins $name
  }
}

# The timer holds no clock-path limit at the tree's inner pins: run C5 read
# 0.423 ns at clkbuf_leaf_1_clock_tap13939/A, which the report above left
# out under a clock-path limit of 0.36 ns. The inputs of tree buffers and
# clock gates on every net that a clock pin drives are therefore read pin
# by pin, and those over the limit join the list, the worst first.
set tree_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$driver_pin eq "" || ![sta::is_clock $driver_pin]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]
        || (![string match *_buf_* [[$inst getMaster] getName]] && [$inst findITerm GCLK] eq "NULL")} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      error "mend: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set slew [get_property $pin slew_max]
    if {$slew > $::env(MEND_TREE_SLEW)} {
      lappend tree_pins [list [get_full_name $pin] $slew]
    }
  }
}
set close [open $report a]
puts $close "Tree buffer and clock gate inputs over [format %.2f $::env(MEND_TREE_SLEW)] ns: [llength $tree_pins]"
foreach entry [lsort -real -decreasing -index 1 $tree_pins] {
  lassign $entry name slew
  puts $close [format "  %-64s %.3f" $name $slew]
  if {$name ni $pins} {
    lappend pins $name
  }
}
close $close
read_constraints
set trunk_rule [$block findNonDefaultRule clock_trunk]

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
proc iterm_of {pin} {
  return [sta::sta_to_db_pin [get_pins $pin]]
}

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Half-way point along the net's route guides from one point to another.
# The guides follow the real route round the macros, where a straight line
# would cross them.
proc route_midpoint {net from to} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [lsort -unique $boxes]
  set count [llength $boxes]
  if {!$count} {
    return {}
  }

  set start 0
  set goal 0
  set best_start inf
  set best_goal inf
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $boxes $index] x0 y0 x1 y1
    set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {[distance $centre $from] < $best_start} {
      set best_start [distance $centre $from]
      set start $index
    }
    if {[distance $centre $to] < $best_goal} {
      set best_goal [distance $centre $to]
      set goal $index
    }
  }

  # Breadth-first search over touching boxes
  set previous [dict create $start -1]
  set queue [list $start]
  while {[llength $queue] && ![dict exists $previous $goal]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [lindex $boxes $current] ax0 ay0 ax1 ay1
    for {set index 0} {$index < $count} {incr index} {
      if {[dict exists $previous $index]} {
        continue
      }
      lassign [lindex $boxes $index] bx0 by0 bx1 by1
      if {$bx0 <= $ax1 && $ax0 <= $bx1 && $by0 <= $ay1 && $ay0 <= $by1} {
        dict set previous $index $current
        lappend queue $index
      }
    }
  }
  if {![dict exists $previous $goal]} {
    return {}
  }

  set path {}
  for {set index $goal} {$index >= 0} {set index [dict get $previous $index]} {
    lassign [lindex $boxes $index] x0 y0 x1 y1
    set path [linsert $path 0 [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
  }
  set path [linsert $path 0 $from]
  lappend path $to

  set total 0
  for {set index 1} {$index < [llength $path]} {incr index} {
    set total [expr {$total + [distance [lindex $path [expr {$index - 1}]] [lindex $path $index]]}]
  }
  set walked 0
  for {set index 1} {$index < [llength $path]} {incr index} {
    set step [distance [lindex $path [expr {$index - 1}]] [lindex $path $index]]
    if {$walked + $step >= $total / 2} {
      return [lindex $path $index]
    }
    set walked [expr {$walked + $step}]
  }
  return [lindex $path end]
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# A macro output or an overloaded driver gets a buffer at its pin, which
# then drives the whole net. A macro input gets its own buffer at the pin.
# Where the driver's own slew is small, the wire itself is the cause, and a
# repeater goes half-way along the route to the far loads.
set_dont_use $::env(CTS_DONT_USE)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

proc to_microns {point} {
  return [list [expr {[lindex $point 0] / double([[ord::get_db_block] getDbUnitsPerMicron])}] [expr {[lindex $point 1] / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

global_route -start_incremental
set mended {}
set count 0
set close [open $report a]

# One buffer a net, for its worst pin, since the report lists the worst first
set worst [dict create]
foreach name $pins {
  set net_name [get_full_name [get_nets -of_objects [get_pins $name]]]
  if {![dict exists $worst $net_name]} {
    dict set worst $net_name $name
  }
}

dict for {net_name name} $worst {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {![llength $driver]} {
    puts $close "skipped $name: its net $net_name has no driving pin"
    continue
  }
  lappend mended [sta::sta_to_db_net $net]

  set driver_iterm [iterm_of [get_full_name $driver]]
  set driver_macro [[[$driver_iterm getInst] getMaster] isBlock]
  set load_macro [expr {[get_full_name $driver] ne $name && [[[[iterm_of $name] getInst] getMaster] isBlock]}]
  set driver_slew [get_property $driver slew_max]
  set pin_slew [get_property $pin slew_max]
  incr count
  set buffer mend_buffer_$count
  set wire mend_net_$count

  # A clock net gets a tree buffer, and the new half of a trunk net keeps
  # the trunk rule, so that the trunk pass routes it on the clock layers
  # (runs C3 and C5: 0.423 ns at a leaf buffer behind 1.4 mm of tree net)
  set rule [[sta::sta_to_db_net $net] getNonDefaultRule]
  set trunk [expr {$rule ne "NULL" && [$rule getName] eq "clock_trunk"}]
  set master [expr {[sta::is_clock $driver] ? $::env(MEND_TREE_BUFFER) : $::env(MEND_BUFFER)}]

  if {$load_macro} {
    set location [to_microns [centre_of [iterm_of $name]]]
    set inserted [insert_buffer -buffer_cell $master -net $net_name -load_pins [list $name] \
      -location $location -buffer_name $buffer -net_name $wire]
    set kind "at the macro input"
  } elseif {$driver_macro || $driver_slew >= 0.75 * $pin_slew} {
    set location [to_microns [centre_of $driver_iterm]]
    set inserted [insert_buffer -buffer_cell $master -net $net_name \
      -location $location -buffer_name $buffer -net_name $wire]
    set kind "at the driver"
  } else {
    set from [centre_of $driver_iterm]
    set to [centre_of [iterm_of $name]]
    set midpoint [route_midpoint [sta::sta_to_db_net $net] $from $to]
    if {$midpoint eq {}} {
      set midpoint [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
    }
    set far {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set load_name [get_full_name $load]
      if {[distance [centre_of [iterm_of $load_name]] $to] < [distance [centre_of [iterm_of $load_name]] $from]} {
        lappend far $load_name
      }
    }
    set location [to_microns $midpoint]
    set inserted [insert_buffer -buffer_cell $master -net $net_name -load_pins $far \
      -location $location -buffer_name $buffer -net_name $wire]
    set kind "half-way, for [llength $far] far loads"
  }
  set buffer [get_full_name $inserted]
  set new_net [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $inserted -filter "direction==output"]]]
  if {$trunk} {
    $new_net setNonDefaultRule $trunk_rule
    set kind "$kind on the trunk rule"
  }
  lappend mended [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $inserted -filter "direction==output"]]]
  puts $close [format "%-20s %-64s slew %.3f (driver %.3f), %s %s at (%.1f %.1f)" $buffer $name $pin_slew \
    $driver_slew $master $kind {*}$location]
}
puts $close "buffers inserted $count"

# ----------------------------------------------------------------------------
# Register clock pins on branch nets
# ----------------------------------------------------------------------------

# The tree builder leaves a few registers on a branch net, whose buffer can
# sit a millimetre from its loads (T7: 355 ps at the typical corner on
# u_tile_loader.step_first[2], against sign-off's 150 ps). Such a register
# also sits one level above its neighbours: two of the unload collector's
# port registers came 0.13 ns ahead of their branch and set the top's skew
# at 0.711 ns (run C11). Every register on a branch net therefore gets a
# clock buffer of its own beside it, like a leaf of the tree, and a slow
# one on a leaf net is reported.
set moved 0
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set name [get_full_name $pin]
  set iterm [iterm_of $name]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match *lgcp* [$master getName]]} {
    continue
  }
  set branch 0
  foreach load [[$iterm getNet] getITerms] {
    set child [$load getInst]
    if {[$load isInputSignal] && [string match *_buf_* [[$child getMaster] getName]]
        && [sta::is_clock [get_pins -quiet "[$child getName]/X"]]} {
      set branch 1
    }
  }
  if {!$branch} {
    if {$slew > $::env(MEND_CLOCK_SLEW)} {
      puts $close [format "%-64s clock slew %.3f, on a leaf net, left as it is" $name $slew]
    }
    continue
  }
  set net [get_nets -of_objects $pin]
  set location [to_microns [centre_of $iterm]]
  set inserted [insert_buffer -buffer_cell $::env(MEND_BUFFER) -net [get_full_name $net] -load_pins [list $name] \
    -location $location -buffer_name mend_clock -net_name mend_clock]
  lappend mended [sta::sta_to_db_net $net] \
    [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $inserted -filter "direction==output"]]]
  incr moved
  puts $close [format "%-64s clock slew %.3f, own leaf buffer %s at (%.1f %.1f)" $name $slew \
    [get_full_name $inserted] {*}$location]
}
puts $close "register clock pins given a leaf buffer $moved"
source flow/mend_gates.tcl
close $close

if {$count || $moved} {
  detailed_placement
}
set mended [lsort -unique $mended]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Routing of the mended nets
# ----------------------------------------------------------------------------
foreach net $mended {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect
check_placement -verbose

# The trunk pass reads its access points from this database. Without them
# its router stopped on the new cells' pins (run K3).
set trunks 0
foreach net $mended {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    incr trunks
  }
}
if {$trunks} {
  pin_access
}

# The touched trunk nets are routed alone by trunk_route.tcl, and every other
# touched net by eco_route.tcl, each in a session of its own, as in the
# repair rounds
set close [open $report a]
puts $close "nets rerouted             [llength $mended]"
puts $close "trunk nets rerouted       $trunks"
close $close
write_stage_db $::env(OUTPUT)
