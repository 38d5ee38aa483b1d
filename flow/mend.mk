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

# Sign-off holds register clock pins to 150 ps at the typical corner, which
# is 0.17 ns at the slow corner that the stage times (T7: 0.406 ns slow for
# 0.355 ns typical)
export MEND_CLOCK_SLEW := 0.17

# Clock pins over 90% of the 0.4 ns clock slew limit are buffered too, so
# that the rerouting after the stage leaves them under it: run C3 read
# 0.423 ns at sign-off on a tree buffer's input behind 1.4 mm of tree net
export MEND_TREE_SLEW  := 0.36
# the tree's root buffer, one of the clock rules' buffers
export MEND_TREE_BUFFER := sg13g2_buf_16
MEND_ROUNDS            := 2
