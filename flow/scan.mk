# ============================================================================
# scan.mk : scan replacement and chain settings
# ============================================================================

export SCAN_CELL        := sg13g2_sdfrbpq_1
export SCAN_MAX_LENGTH  := 600
export SCAN_ENABLE_PORT := scan_en
export SCAN_IN_PORT     := scan_in
export SCAN_OUT_PORT    := scan_out

# Chains as clock:first-last port bits
correlator_SCAN_CHAINS := core_clk:0-5
tracker_SCAN_CHAINS    := core_clk:24-30 ring_clk:31

# A domain's flops are cut by bearing about its scan ports into one wedge a
# chain, of equal lengths, and each wedge is walked out and back in rings of
# this width. A chain starts and ends at the flops nearest its ports.
export SCAN_BAND_HEIGHT := 20
