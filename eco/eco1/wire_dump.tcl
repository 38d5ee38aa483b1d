# ============================================================================
# wire_dump.tcl : every signal wire shape of a routed layout
# ============================================================================

read_db $::env(INPUT)
set block [ord::get_db_block]
set channel [open $::env(OUTPUT) w]

proc cut_layer {via} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      return [$layer getName]
    }
  }
  return "?"
}

foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set rule [$net getNonDefaultRule]
  set kind [expr {$rule ne "NULL" && [$rule getName] eq "clock_trunk" ? "trunk" : "net"}]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set item [odb::dbWirePathShape]
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via ne "NULL" ? [cut_layer $via] : "via"}]
      } else {
        set layer [[$item cget -layer] getName]
      }
      puts $channel "$kind [$net getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
close $channel
