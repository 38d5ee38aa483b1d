# ============================================================================
# ir.tcl : static supply drop of a placed level
# ============================================================================

source flow/common.tcl
read_db $::env(INPUT)
read_constraints
estimate_parasitics -placement

# Inputs toggle on a tenth of the cycles, the same default as sign-off's
# vectorless estimate, since the workload activity is not known here.
set_power_activity -input -activity $::env(IR_INPUT_ACTIVITY)

# A partition has no power in its timing view, so each instance takes the
# total of the partition's own estimate.
if {$::env(LEVEL_KIND) eq "top"} {
  set text [read [set channel [open $::env(PARTITION_IR_REPORT)]]]
  close $channel
  if {![regexp -line {^total power\s+([0-9.eE+-]+) W} $text -> partition_power]} {
    error "no total power in $::env(PARTITION_IR_REPORT)"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
      set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
    }
  }
}

sta::redirect_string_begin
report_power
set text [sta::redirect_string_end]
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)} $text -> total_power]} {
  error "no total in the power report"
}

# ----------------------------------------------------------------------------
# Grid resistance
# ----------------------------------------------------------------------------

# The platform's set_layer_rc values are fitted to signal wires, and the grid
# analysis reads them too (they are also stored in the database's layers).
# They put Metal1 at ten times the kit's sheet resistance and the vias at a
# tenth, so the grid is given the technology LEF's values, as in sign-off,
# once the power is known.
set channel [open $::env(TECH_LEF)]
set layer_name ""
set lef_resistance {}
foreach line [split [read $channel] \n] {
  set line [string trim [regsub {#.*} $line {}]]
  if {[regexp {^LAYER\s+(\S+)$} $line -> layer_name]} {
    continue
  }
  if {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set lef_resistance $layer_name $ohms
  }
}
close $channel

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set grid_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  set type [$layer getType]
  if {$type eq "ROUTING" || ($type eq "CUT" && [[$layer getLowerLayer] getRoutingLevel] > 0)} {
    if {![dict exists $lef_resistance $name]} {
      error "no resistance for $name in $::env(TECH_LEF)"
    }
    set ohms [dict get $lef_resistance $name]
    # The analysis multiplies the figure per micron by the minimum width
    if {$type eq "ROUTING"} {
      set width [expr {[$layer getWidth] / double($dbu)}]
      set_layer_rc -layer $name -resistance [sta::resistance_sta_ui [expr {$ohms / $width}]]
    } else {
      set_layer_rc -via $name -resistance [sta::resistance_sta_ui $ohms]
    }
    lappend grid_resistance "$name $ohms"
  }
}

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
set report $::env(REPORT)
set channel [open $report w]
puts $channel "[current_design] static drop at $::env(SIGNOFF_CORNER), $::env(SUPPLY_VOLTAGE) V, input activity $::env(IR_INPUT_ACTIVITY)"
puts $channel $text
puts $channel "grid resistance (ohm per square or cut): [join $grid_resistance {, }]"
puts $channel [format "total power %.6f W" $total_power]
if {[info exists partition_power]} {
  puts $channel [format "partition power %.6f W each, added to the drop analysis" $partition_power]
}
close $channel

set limit [expr {$::env(IR_DROP_PCT) / 100.0 * $::env(SUPPLY_VOLTAGE)}]
set failures {}
foreach {net voltage} [list VDD $::env(SUPPLY_VOLTAGE) VSS 0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  sta::redirect_string_begin
  analyze_power_grid -net $net -source_type FULL
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*V} $text -> drop]} {
    error "no drop figure for $net"
  }
  set channel [open $report a]
  puts $channel [format "%-4s worst drop %7.2f mV  limit %6.2f mV" $net [expr {$drop * 1000}] [expr {$limit * 1000}]]
  close $channel
  if {$drop > $limit} {
    lappend failures "$net drops [format %.2f [expr {$drop * 1000}]] mV"
  }
}
# The estimate at placement is an early warning, judged among the own
# checks, so a miss here does not hold up the later stages
set channel [open $report a]
if {[llength $failures]} {
  puts $channel "FAIL static drop at placement over $::env(IR_DROP_PCT)%: [join $failures {, }]"
} else {
  puts $channel "PASS static drop at placement within $::env(IR_DROP_PCT)% on both rails"
}
close $channel
