# ============================================================================
# trunk_route.tcl : unrouted clock trunks alone on the clock layers
# ============================================================================

# The trunk nets are routed alone, on the clock layers only, so that each
# Metal1 pin is reached by a stacked via. With Metal2 and Metal3 open, the
# router joins a pin to the trunk's nearest Metal4 track by a jog on Metal3
# or Metal2, which costs two vias fewer than one on Metal5 (run R5, and the
# same with the trunks routed alone on Metal2 to Metal5).
#
# The pass runs in a session of its own. A second detailed_route in one
# session stopped on DRT-0218 for the nets held back, and the same pass run
# after global routing in its session still left 87 segments off the clock
# layers.
source flow/common.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set guide_file $report_dir/[file rootname [file tail $::env(OUTPUT)]]_guides.txt
set drc_file $::env(TRUNK_DRC)
file delete -force $drc_file
write_guides $guide_file

# ----------------------------------------------------------------------------
# Clock layers
# ----------------------------------------------------------------------------
set tech [ord::get_db_tech]
lassign [split $::env(ROUTE_CLOCK_LAYERS) -] lowest highest
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
set clock_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $lowest_level && $level <= $highest_level} {
    lappend clock_layers [$layer getName]
  }
}

# ----------------------------------------------------------------------------
# Nets routed, kept and held
# ----------------------------------------------------------------------------

# Routed nets stay as they are and block the pass, since the router leaves
# existing wiring alone in its first iterations. An unrouted net other than
# a trunk is made special and loses its guides, because the router skips a
# special net and stops on guides that reach no pin (DRT-0218).
set held {}
set trunks {}
set kept 0
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr kept
    continue
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunks $net
    set boxes {}
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni $clock_layers} {
        set box [$guide getBox]
        dict set boxes "[$box xMin] [$box yMin] [$box xMax] [$box yMax]" $box
        odb::dbGuide_destroy $guide
      }
    }

    # A guide that global routing put below the clock layers is moved onto
    # every clock layer over the same cells, so that the net's guides stay
    # joined. A gate and its first buffer inside one routing cell had guides
    # on Metal1 and Metal2 only, and the pass skipped the net (seven nets of
    # the top in run C3). A Metal3 run between pins left a result-buffer
    # branch in two pieces, and the pass stopped on DRT-0218 (run C10).
    if {[dict size $boxes]} {
      foreach name $clock_layers {
        set layer [$tech findLayer $name]
        dict for {key box} $boxes {
          odb::dbGuide_create $net $layer $layer $box 0
        }
      }
      incr guided
    }
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  $net setSpecial
  lappend held $net
}
puts "trunk pass: [llength $trunks] trunk nets on $clock_layers ($guided with guides moved up), $kept routed nets kept,\
  [llength $held] nets held back"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Pin access comes from the session that wrote the input, because the
# router's own pass crashes on the pins of held nets when it stores their
# access points. Computed in this session instead, it gave 87 segments off
# the clock layers on the partition, and a gate joined to its buffer on
# Metal2 in a repair round (run K3).
if {[llength $trunks]} {
  set_routing_layers -signal $::env(ROUTE_CLOCK_LAYERS)
  detailed_route -output_drc $drc_file -droute_end_iter $::env(TRUNK_END_ITERATION) \
    -no_pin_access -verbose 1
}

# ----------------------------------------------------------------------------
# Guides restored
# ----------------------------------------------------------------------------
foreach net $held {
  $net clearSpecial
}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
read_guides $guide_file
write_stage_db $::env(OUTPUT)
