# ============================================================================
# final.tcl : fill, extraction, sign-off style reports and picture
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints

set report_dir $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Utilization before fill
# ----------------------------------------------------------------------------
sta::redirect_string_begin
report_design_area
set area [sta::redirect_string_end]

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $report_dir/final_antennas.txt]

# ----------------------------------------------------------------------------
# Database and DEF
# ----------------------------------------------------------------------------

# Both are written ahead of extraction, which drops the router's patches.
# The database takes its name only once the open check has passed, so that
# a failed stage runs again.
set output $::env(OUTPUT)
write_def [file rootname $output].def.tmp
file rename -force [file rootname $output].def.tmp [file rootname $output].def
write_db $output.unchecked

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

source flow/extract.tcl
extract_corners [file rootname $output].spef

# ----------------------------------------------------------------------------
# Open nets
# ----------------------------------------------------------------------------
set opens_report $report_dir/final_opens.txt
file delete -force $opens_report
exec env INPUT=$output.unchecked SPEF=[file rootname $output].spef REPORT=$opens_report \
  openroad -python -no_splash -exit flow/check_open.py >@ stdout 2>@ stderr
file rename -force $output.unchecked $output

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report $report_dir/final_report.txt
set channel [open $report w]
puts $channel "[current_design] routed: mode $::env(SIGNOFF_MODE), extracted parasitics, propagated clocks"
puts $channel [format "setup  slow %7.3f ns  fast %7.3f ns" [corner_slack slow max] [corner_slack fast max]]
puts $channel [format "hold   slow %7.3f ns  fast %7.3f ns" [corner_slack slow min] [corner_slack fast min]]
puts $channel "nets with antenna misses  $antenna_nets"
puts $channel $area
close $channel
report_tns -max -digits 3 >> $report
report_tns -min -digits 3 >> $report
foreach corner {slow fast} {
  report_clock_latency -scenes [sta::find_scene $corner] -digits 3 >> $report
  report_clock_skew -setup -scenes [sta::find_scene $corner] -digits 3 >> $report
}
report_checks -path_delay max -scenes [sta::find_scene slow] -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -scenes [sta::find_scene slow] -group_path_count 3 -format end -digits 3 >> $report
report_checks -path_delay min -scenes [sta::find_scene fast] -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay max -scenes [sta::find_scene slow] -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $report_dir/final.png
