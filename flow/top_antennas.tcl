# ============================================================================
# top_antennas.tcl : diodes at the partition edges of the top
# ============================================================================

# The partition's abstract carries no antenna values, so check_antennas and
# repair_antennas miss the wires that cross its edge. Every partition input
# gets a diode beside its pin, and every top gate that a partition output
# drives gets one beside it, before global routing.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set reach [expr {round(($::env(PARTITION_HALO) + 2.0) * $dbu)}]

proc add_diode {net x y} {
  set name "partition_diode_[incr ::partition_diodes]"
  set inst [odb::dbInst_create [ord::get_db_block] $::diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# ----------------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------------
set ::partition_diodes 0
set at_inputs 0
set at_gates  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION)} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # Inputs: just outside the halo, across from the pin
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMin] <= [$outline yMin]} {
        set y [expr {[$outline yMin] - $reach - 4 * $dbu}]
      } else {
        set y [expr {[$outline yMax] + $reach}]
      }
      add_diode $net $x $y
      incr at_inputs
      continue
    }

    # Outputs: beside every top gate on the net
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $::env(PARTITION)} {
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
        incr at_gates
      }
    }
  }
}
puts "top_antennas: $at_inputs diodes at partition inputs, $at_gates at gates driven by partition outputs"

global_connect
detailed_placement
check_placement -verbose
