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
set trunk_db $report_dir/route_trunks.odb
exec env INPUT=$::env(INPUT) OUTPUT=$trunk_db TRUNK_DRC=$trunk_drc_file \
  openroad -no_init -no_splash -exit flow/trunk_route.tcl >@ stdout 2>@ stderr

# The router tears up routed trunks in its repair iterations and routes the
# pieces again on Metal2 and Metal3, off their guides (151 segments, 1,494
# um, up to 68.8 um, in a trial with the trunks left ROUTED). Wiring of
# type FIXED is kept.
exec env INPUT=$trunk_db OUTPUT=$trunk_db openroad -python -no_splash -exit flow/trunk_wiring.py >@ stdout 2>@ stderr
read_db $trunk_db
source flow/trunk_keepout.tcl
add_trunk_keepouts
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
remove_trunk_keepouts

# A diode that the antenna rounds put on a trunk takes the trunk's wires
# away, and the router leaves the fixed trunk unrouted: the top of run C16
# lost nine trunk nets so, ring_clk among them. They are counted here and
# routed by the trunk pass that follows the stage.
set unwired_trunks {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk" && [$net getWire] eq "NULL"} {
    lappend unwired_trunks [$net getName]
  }
}
if {[llength $unwired_trunks]} {
  pin_access
}

set channel [open $report_dir/route_report.txt w]
puts $channel "[[ord::get_db_block] getName] after detailed routing"
puts $channel "trunk pass DRC markers    $trunk_markers"
puts $channel "router DRC markers        $markers"
puts $channel "antenna rounds            $round"
puts $channel "nets with antenna misses  $antenna_nets"
puts $channel "trunk nets left without wires [llength $unwired_trunks] [join $unwired_trunks]"
close $channel

if {$markers} {
  write_db $::env(OUTPUT).failed
  error "detailed routing left $markers DRC markers, see $drc_file"
}
write_stage_db $::env(OUTPUT)
