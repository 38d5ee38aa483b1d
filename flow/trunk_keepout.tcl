# ============================================================================
# trunk_keepout.tcl : the trunk rule's spacing held in a general route
# ============================================================================

# The router reads wiring from the database at each layer's minimum width
# and skips the per-path rule, so that in a session after the trunk pass a
# double-width trunk counts as a minimum-width wire. The general route of
# run C5 then put signal wires on the next track, 0.12 um from a trunk on
# Metal5 and 0.18 um on Metal4, where the technology LEF asks 0.21 to 0.24
# um and the trunk rule 0.42 um. Each trunk segment on a trunk layer is
# therefore covered by an obstruction for the length of the session, grown
# by the rule's spacing less the layer's minimum spacing, which the router
# keeps from any obstruction. Obstructions and the trunk's own fixed wiring
# are not checked against each other.

proc add_trunk_keepouts {} {
  set block [ord::get_db_block]
  set ::trunk_keepouts {}
  set segments 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
      set item [odb::dbWirePathShape]
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [$item cget -layer]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
          continue
        }
        set grow [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        if {$grow <= 0} {
          error "trunk_keepout: the trunk rule's spacing on [$layer getName] is not above the layer's minimum"
        }
        lappend ::trunk_keepouts [odb::dbObstruction_create $block $layer \
          [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
          [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}]]
        incr segments
      }
    }
  }
  puts "trunk_keepout: $segments trunk segments held at the trunk rule's spacing"
  return $segments
}

proc remove_trunk_keepouts {} {
  foreach obstruction $::trunk_keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  set ::trunk_keepouts {}
}
