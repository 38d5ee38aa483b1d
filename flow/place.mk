# ============================================================================
# place.mk : placement and repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY := 0.60
export TIMING_DRIVEN := 1

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# The kit has no flop without a reset, so most ties hold a reset input high.
# A tie is shared by up to the constraints' fanout bound of pins within
# 40 um of the group's first pin, the first taken in bands of four rows. The
# worst such net, eight reset inputs of 4.8 fF and twice a half perimeter of
# 160 um of wire, is under 0.1 pF against the library's default limit of
# 0.3 pF, which the tie cells take since they state none. A tie has no
# timing arc, so the net has no slew, and its output is a drain, which
# protects the net's gates from antenna charge. Ties draw leakage only, so
# the drop does not change.
export TIE_CELLS           := sg13g2_tiehi sg13g2_tielo
export TIE_BAND_HEIGHT     := 15.12
export TIE_RADIUS          := 40
export TIE_WIRE_CAP_PER_UM := 0.000173
export TIE_MAX_CAPACITANCE := 0.300

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The partition's outputs leave through a buffer held on the rows at its pin,
# so that no wire of its own lies behind the pin that a Liberty view would
# show only as a lumped capacitance (review row R19). The drive is for the
# top's load: the constraints' 0.040 pF and up to 0.062 pF of the top's own
# wire (run C14, u_corr1/unl_energy[13]), which sg13g2_buf_4 drives at
# under a twentieth of its limit.
correlator_OUTPUT_PORT_BUFFER := sg13g2_buf_4
tracker_OUTPUT_PORT_BUFFER    :=

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair keeps to plain logic: no delay cells, clock gates or flops of
# another kind
export PLACE_DONT_USE  := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp \
                          sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
                          sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1
export FREE_PORTS      := scan_en test_mode
export SETUP_MARGIN    := 0.0

# Slew and load are repaired with a margin, because routed wires come out
# longer than placement estimates them: with a tenth in hand, two tile SRAM
# read outputs reached 82 fF of their 64 after routing (run R1)
export SLEW_MARGIN     := 20
export CAP_MARGIN      := 30

# Repair stops at this utilization, counted over the core with the macros,
# which at the top fill three quarters of it
correlator_MAX_UTILIZATION := 60
tracker_MAX_UTILIZATION    := 85

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
export SETUP_TARGET_NS  := -0.37
export IMAGE_RESOLUTION := 1.0
