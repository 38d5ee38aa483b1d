# ============================================================================
# detail_route.tcl : detailed routing and antenna rounds
# ============================================================================

source flow/common.tcl

set report_dir $::env(REPORT_DIR)
set drc_file $report_dir/route_drc.rpt
set trunk_drc_file $report_dir/route_trunk_drc.rpt

# ----------------------------------------------------------------------------
# Clock trunks alone
# ----------------------------------------------------------------------------

# The trunk nets are routed first and alone, on the clock layers only, so
# that each Metal1 pin is reached by a stacked via. With Metal2 and Metal3
# open, the router joins a pin to the trunk's nearest Metal4 track by a jog
# on Metal3 or Metal2, which costs two vias fewer than one on Metal5 (run
# R5, and the same with the trunks routed alone on Metal2 to Metal5).
#
# The pass runs in a session of its own. A second detailed_route in one
# session stopped on DRT-0218 for the nets held back, and the same pass run
# after global routing in its session still left 87 segments off the
# clock layers.
if {[info exists ::env(TRUNK_PASS)]} {
  read_db $::env(INPUT)
  set block [ord::get_db_block]
  set guide_file $report_dir/route_guides.txt
  write_guides $guide_file

  set clock_layers {}
  lassign [split $::env(ROUTE_CLOCK_LAYERS) -] lowest highest
  set lowest_level [[[ord::get_db_tech] findLayer $lowest] getRoutingLevel]
  set highest_level [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $lowest_level && $level <= $highest_level} {
      lappend clock_layers [$layer getName]
    }
  }

  # A special net is skipped by the router. Its guides must go as well,
  # because the router stops on guides that reach no pin (DRT-0218).
  set held {}
  set trunks {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend trunks $net
      foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ni $clock_layers} {
          odb::dbGuide_destroy $guide
        }
      }
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    $net setSpecial
    lappend held $net
  }
  puts "trunk pass: [llength $trunks] trunk nets on $clock_layers, [llength $held] nets held back"

  # Pin access comes from global routing, because the router's own pass
  # crashes on the pins of held nets when it stores their access points
  set_routing_layers -signal $::env(ROUTE_CLOCK_LAYERS)
  detailed_route -output_drc $trunk_drc_file -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -no_pin_access -verbose 1

  foreach net $held {
    $net clearSpecial
  }
  foreach net $trunks {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  read_guides $guide_file
  write_db $::env(TRUNK_PASS)
  exit
}

set trunk_db $report_dir/route_trunks.odb
file delete -force $trunk_drc_file
exec env TRUNK_PASS=$trunk_db openroad -no_init -no_splash -exit flow/detail_route.tcl >@ stdout 2>@ stderr

# The router tears up routed trunks in its repair iterations and routes the
# pieces again on Metal2 and Metal3, off their guides (151 segments, 1,494
# um, up to 68.8 um, in a trial with the trunks left ROUTED). Wiring of
# type FIXED is kept.
exec env INPUT=$trunk_db OUTPUT=$trunk_db openroad -python -no_splash -exit flow/trunk_wiring.py >@ stdout 2>@ stderr
read_db $trunk_db
set trunk_markers 0
if {[file exists $trunk_drc_file]} {
  set channel [open $trunk_drc_file]
  set trunk_markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS)

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

proc route_all {} {
  detailed_route -output_drc $::drc_file -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
}
route_all

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Each round of diodes reroutes the nets it touched
set round 0
while {[check_antennas] && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  incr round
  repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  global_connect
  route_all
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set markers 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.txt]

set channel [open $report_dir/route_report.txt w]
puts $channel "[[ord::get_db_block] getName] after detailed routing"
puts $channel "trunk pass DRC markers    $trunk_markers"
puts $channel "router DRC markers        $markers"
puts $channel "antenna rounds            $round"
puts $channel "nets with antenna misses  $antenna_nets"
close $channel

if {$markers} {
  write_db $::env(OUTPUT).failed
  error "detailed routing left $markers DRC markers, see $drc_file"
}
write_stage_db $::env(OUTPUT)
