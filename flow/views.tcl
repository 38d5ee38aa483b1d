# ============================================================================
# views.tcl : routed partition LEF and Liberty grid for the top
# ============================================================================

source flow/common.tcl
read_db $::env(INPUT)

# The view is written without driving cells, because write_timing_model
# would fold the driver's delay into every arc. Transitions at the ports are
# set by the grid below instead.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
read_spef $::env(SPEF)
set_clock_latency -source 0 [all_clocks]

# The writer takes each input's arrival as 0 at the clock's edge at the
# port, so the slack below is read against the same edge
set clock_port  [get_ports $::env(CLOCK_PORT)]
set data_inputs [all_inputs -no_clocks]
set_input_delay -clock [get_clocks $::env(CLOCK_PORT)] 0.0 $data_inputs

set views $::env(VIEWS)
set name  [current_design]
set stem  $views/${name}_$::env(VIEW_NAME)

# ----------------------------------------------------------------------------
# Characterization grid
# ----------------------------------------------------------------------------

# write_timing_model gives scalar constraints for the transitions set at the
# ports and applies no derate. Each point of the grid is written as a model
# of its own, with each input's slack read with and without the grade
# change's derates. flow/liberty_grid.py joins them into tables indexed by
# the data and clock transitions and adds the derates' share to every check.
set grade_change [file join [file dirname $::env(SDC_FILE)] grade_change.tcl]
set slack_file [open $stem.slack.tmp w]
set point 0
foreach data_slew $::env(DATA_SLEWS) {
  foreach clock_slew $::env(CLOCK_SLEWS) {
    set_input_transition $data_slew $data_inputs
    set_input_transition $clock_slew $clock_port
    write_timing_model -library_name ${name}_$::env(VIEW_NAME) -cell_name $name $stem.point$point.lib

    foreach derates {derated plain} {
      if {$derates eq "plain"} {
        unset_timing_derate
      }
      foreach port $data_inputs {
        set values {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
          lappend values [get_property $port $property]
        }
        puts $slack_file "$point $data_slew $clock_slew $derates [get_full_name $port] $values"
      }
    }
    source $grade_change
    incr point
  }
}

# An input that the top bounds with set_max_delay -ignore_clock_latency (the
# reset in shift mode) is read the same way here, so that its setup check
# holds the whole path inside and takes no credit for the clock's latency
set bound $::env(VIEW_BOUND)
foreach name $::env(LATENCY_IGNORED_INPUTS) {
  set_max_delay -ignore_clock_latency -from [get_ports $name] $bound
}
set point 0
foreach data_slew $::env(DATA_SLEWS) {
  foreach clock_slew $::env(CLOCK_SLEWS) {
    set_input_transition $data_slew $data_inputs
    set_input_transition $clock_slew $clock_port
    foreach name $::env(LATENCY_IGNORED_INPUTS) {
      set port [get_ports $name]
      puts $slack_file "$point $data_slew $clock_slew bound $name $bound\
        [get_property $port slack_max_rise] [get_property $port slack_max_fall] -"
    }
    incr point
  }
}
close $slack_file
file rename -force $stem.slack.tmp $stem.slack

if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef.tmp
  file rename -force $views/$name.lef.tmp $views/$name.lef
}
