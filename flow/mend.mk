# ============================================================================
# mend.mk : buffers for the top's last slew and load misses
# ============================================================================

# The stage that the final views are taken from
correlator_CLOSED := eco
tracker_CLOSED    := mend

# Pins over 95% of the 0.8 ns slew limit are buffered, so that rerouted
# wires still leave them under it
export MEND_SLEW_LIMIT := 0.76
export MEND_BUFFER     := sg13g2_buf_8
MEND_ROUNDS            := 2
