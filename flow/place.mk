# ============================================================================
# place.mk : placement and repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY := 0.60
export TIMING_DRIVEN := 1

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
