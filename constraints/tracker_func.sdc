# ============================================================================
# tracker_func.sdc : speckle tracker top level, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 7.407
set ring_period 40.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] grade_change.tcl]
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable and test mode are held low, so the scan multiplexers and
# clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The RF interface block abuts the west edge. Its port buffer (buf_4) drives
# the RF inputs, and rf_ready sees about 100 um of route at 0.17 fF/um and
# two gate inputs, about 25 fF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rf_valid rf_data[*]}]
set_load 0.025 [get_ports rf_ready]

# The DMA block, the ring neighbours, the clock generator and the reset and
# test controllers are reached across the die through repeaters every 500 um.
# The last repeater (buf_8) drives each of these inputs, and each output sees
# one segment at 0.17 fF/um and the next repeater, about 100 fF.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk ring_clk core_rst_n ring_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {res_ready ring_din ring_fin scan_in[*]}]
set_load 0.100 [get_ports {res_valid res_data[*] ring_dout ring_fout scan_out[*]}]

# ----------------------------------------------------------------------------
# RF input (core_clk)
# ----------------------------------------------------------------------------
set core_arrival [at_mean_arrival core_clk]
set rf_budget    2.96

# The flow's repair stages set an input margin for the flat design's later
# mean arrival. Sign-off leaves it unset.
if {![info exists ::FLOW_INPUT_MARGIN]} {
  set ::FLOW_INPUT_MARGIN 0.0
}
set input_margin $::FLOW_INPUT_MARGIN

set_input_delay  {*}$core_arrival -max [expr {$rf_budget + $input_margin}] [get_ports {rf_valid rf_data[*]}]
set_input_delay  {*}$core_arrival -min 0.0        [get_ports {rf_valid rf_data[*]}]

# rf_ready paces rf_data and goes back into the same abutting block, which
# spends its 2.96 ns on either direction of the handshake.
set_output_delay {*}$core_arrival -max $rf_budget [get_ports rf_ready]
set_output_delay {*}$core_arrival -min 0.0        [get_ports rf_ready]

# ----------------------------------------------------------------------------
# Results (core_clk)
# ----------------------------------------------------------------------------
set result_budget 3.7

set_output_delay {*}$core_arrival -max $result_budget [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_arrival -min 0.0            [get_ports {res_valid res_data[*]}]

# res_ready paces the results and comes back from the DMA block across the
# same die, so it keeps their 3.7 ns.
set_input_delay  {*}$core_arrival -max [expr {$result_budget + $input_margin}] [get_ports res_ready]
set_input_delay  {*}$core_arrival -min 0.0            [get_ports res_ready]

# ----------------------------------------------------------------------------
# Register ring (ring_clk)
# ----------------------------------------------------------------------------

# The ring ports are timed against the ring_clk pin, not the mean arrival.
set ring_budget 20.0

set_input_delay  -clock ring_clk -max $ring_budget [get_ports {ring_din ring_fin}]
set_input_delay  -clock ring_clk -min 0.0          [get_ports {ring_din ring_fin}]
set_output_delay -clock ring_clk -max $ring_budget [get_ports {ring_dout ring_fout}]
set_output_delay -clock ring_clk -min 0.0          [get_ports {ring_dout ring_fout}]

# ----------------------------------------------------------------------------
# Ring crossing (core_clk and ring_clk)
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every path between them ends at a synchronizer
# or carries request or read data held from request to acknowledge, so each
# is bounded to one core period to keep the bits together, with no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and reach only the clears of their
# reset synchronizers, so they are bounded like a crossing, with no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] $core_period
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Bits 0 to 30 belong to core_clk chains and bit 31 to the ring_clk chain.
# The tester takes half of each chain clock's period.
set ring_arrival  [at_mean_arrival ring_clk]
set scan_share    0.5
set ring_scan_in  [get_ports {scan_in[31]}]
set ring_scan_out [get_ports {scan_out[31]}]
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 31} {incr bit} {
    lappend core_scan_in  {*}[get_ports "scan_in\[$bit\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$bit\]"]
}

set_input_delay  {*}$core_arrival -max [expr {$scan_share * $core_period}] $core_scan_in
set_input_delay  {*}$core_arrival -min 0.0 $core_scan_in
set_input_delay  {*}$ring_arrival -max [expr {$scan_share * $ring_period}] $ring_scan_in
set_input_delay  {*}$ring_arrival -min 0.0 $ring_scan_in

set_output_delay {*}$core_arrival -max [expr {$scan_share * $core_period}] $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
set_output_delay {*}$ring_arrival -max [expr {$scan_share * $ring_period}] $ring_scan_out
set_output_delay {*}$ring_arrival -min 0.0 $ring_scan_out

# The tester samples scan_out only while shifting, which the shift mode
# times. Here it carries a chain's last register, which nothing samples.
set_false_path -to [get_ports {scan_out[*]}]
