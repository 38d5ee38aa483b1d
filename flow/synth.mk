# ============================================================================
# synth.mk : synthesis settings
# ============================================================================

export CLOCK_PERIOD_PS := 7407
export ABC_DRIVER_CELL := sg13g2_buf_4
export ABC_LOAD_FF     := 6

correlator_BLACKBOXES :=
tracker_BLACKBOXES    := correlator

# Parallel-prefix adders for the top, whose normalizer product and counters
# missed the clock by 2.8 ns with ripple carries. In the partition they cost
# 10% more cells, so only its 34-bit lane accumulators get them: with the
# stock carries those missed setup by 0.23 ns at sign-off (run R1).
correlator_SYNTH_ARGS :=
tracker_SYNTH_ARGS    := -extra-map +/choices/kogge-stone.v
correlator_PREFIX_ADDER_WIDTH := 30
tracker_PREFIX_ADDER_WIDTH    := 0

# Synthesis merged the lanes' reference operand registers into one, whose
# buffer tree across all eight lanes then missed setup by 0.25 ns (run R2)
correlator_KEEP_REGISTERS := *.u_lane.reference_q *.u_lane.start_q *.u_lane.load_q

# The top merged flops that hold the same value: the fit results' sign bits,
# the peak fitter's score valid with its memory write, and the unload
# collector's first start delay with the broadcast's last flag. Their RTL
# registers start from separate states in the rtl check, which then matched
# 250 registers of the top to nothing, so these are kept apart too.
tracker_KEEP_REGISTERS    := *.u_peak_fitter.fit_depth *.u_peak_fitter.fit_beam \
                             *.u_peak_fitter.fit_elevation *.u_peak_fitter.score_valid \
                             *.u_peak_fitter.memory_write *.u_reference_broadcast.bc_last \
                             *.u_unload_collector.start_delay

# Clock gates stay out of mapping (the RTL instantiates its own), so do the
# second drives of the flops, the scan flops, delay cells and the antenna
# diode.
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
                         sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 \
                         sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp
