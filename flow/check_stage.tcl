# ============================================================================
# check_stage.tcl : constraint, macro and supply checks of a stage
# ============================================================================

set failures {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set text [sta::redirect_string_end]
puts -nonewline $text
# Spare registers are held with their clock low and their data tied, so
# their pins are listed apart and counted out of the failures. Every other
# listed pin counts.
proc listed_pins {text heading} {
  set pins {}
  set inside 0
  foreach line [split $text \n] {
    if {[regexp $heading $line]} {
      set inside 1
      continue
    }
    if {$inside} {
      if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
        lappend pins $pin
      } else {
        set inside 0
      }
    }
  }
  return $pins
}
set spare_pattern "$::env(SPARE_PREFIX)*"
foreach {heading what} {
  {There (?:is|are) \d+ unconstrained endpoints?} "unconstrained endpoint(s)"
  {There (?:is|are) \d+ unclocked register} "unclocked register(s)"
} {
  if {![regexp $heading $text]} {
    continue
  }
  regexp "[string map {{\d+} {(\d+)}} $heading]" $text -> count
  set pins [listed_pins $text $heading]
  if {[llength $pins] != $count} {
    lappend failures "$count $what reported but [llength $pins] listed"
    continue
  }
  set spare_pins [lsearch -all -inline -glob $pins $spare_pattern]
  set other [expr {$count - [llength $spare_pins]}]
  if {[llength $spare_pins]} {
    puts "[llength $spare_pins] $what on spare registers, held by design"
  }
  if {$other} {
    lappend failures "$other $what"
  }
}
if {[regexp {There (?:is|are) (\d+) combinational loops?} $text -> count]} {
  lappend failures "$count combinational loop(s)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A macro must be placed and fixed, inside the core, on the manufacturing
# grid, in a legal orientation, and clear of every other macro's halo.
set core [$block getCoreArea]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set halo [$first getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    if {[$a xMin] - $margin < [$b xMax] && [$b xMin] < [$a xMax] + $margin
        && [$a yMin] - $margin < [$b yMax] && [$b yMin] < [$a yMax] + $margin} {
      lappend failures "macros [$first getName] and [$second getName] overlap or breach a halo"
    }
  }
}
foreach row [$block getRows] {
  set area [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$area xMin] < [$box xMax] && [$box xMin] < [$area xMax]
        && [$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]} {
      lappend failures "row [$row getName] runs under macro [$inst getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pin(s) not on a supply net of their kind"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
      lappend failures "grid of [$net getName]: $message"
    }
  }
}

# ----------------------------------------------------------------------------
# Spare reach
# ----------------------------------------------------------------------------

# Once the registers have their places, every sequential cell but the spares
# is measured from its centre to the farthest corner of its nearest cluster,
# since a metal-only change may need any spare of the cluster. A cluster's
# box is that of its fixed cells, since legalization moves its tie cells.
set reach_lines {}
if {[info exists check_spare_reach]} {
  set reach $::env(SPARE_REACH)
  set prefix_length [string length $::env(SPARE_PREFIX)]
  set footprints [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_pattern $name] || [string match "*_tie*" $name]} {
      continue
    }
    set index [lindex [split [string range $name $prefix_length end] _] 0]
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $footprints $index]} {
      lassign [dict get $footprints $index] x0 y0 x1 y1
      set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set footprints $index $bounds
  }
  set boxes {}
  dict for {index bounds} $footprints {
    foreach value $bounds {
      lappend boxes [expr {double($value) / $dbu}]
    }
  }

  set registers 0
  set worst -1.0
  set worst_name ""
  set beyond {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match $spare_pattern [$inst getName]]} {
      continue
    }
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest Inf
    foreach {x0 y0 x1 y1} $boxes {
      set nearest [expr {min($nearest, max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1)))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
    if {$nearest > $reach} {
      lappend beyond [list [$inst getName] $nearest]
    }
  }

  if {![llength $boxes] || !$registers} {
    lappend failures "spare reach not measured: [dict size $footprints] clusters, $registers sequential cells"
  } else {
    lappend reach_lines [format "spare reach: %d sequential cells, %d clusters, worst %s at %.1f um to the farthest cell of its nearest cluster (reach %s um)" \
      $registers [dict size $footprints] $worst_name $worst $reach]
  }
  foreach item [lsort -real -decreasing -index 1 $beyond] {
    lassign $item name distance
    lappend failures [format "%s lies %.1f um from the farthest cell of its nearest spare cluster, beyond the reach of %s um" \
      $name $distance $reach]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set channel [open $::env(CHECK_REPORT) w]
puts $channel "checks of [$block getName] after [file rootname [file tail $::env(OUTPUT)]]"
puts $channel "macros checked: [llength $macros]"
foreach line $reach_lines {
  puts $channel $line
}
if {[llength $failures]} {
  foreach failure $failures {
    puts $channel "FAIL $failure"
  }
} else {
  puts $channel "PASS constraints, macros and supplies"
}
close $channel
if {[llength $failures]} {
  error "stage checks failed:\n[join $failures \n]"
}
