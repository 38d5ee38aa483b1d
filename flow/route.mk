# ============================================================================
# route.mk : global and detailed routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Signals stay on Metal2 to Metal5, and Metal1 serves pin access only. Metal2
# is kept light, because a crowded Metal2 slows detailed routing most. The
# clock range binds only nets that drive no register, which are the trunk.
export ROUTE_SIGNAL_LAYERS   := Metal2-Metal5
export ROUTE_CLOCK_LAYERS    := Metal4-Metal5
export LAYER_ADJUSTMENTS     := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export CONGESTION_ITERATIONS := 50

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
export ANTENNA_DIODE        := sg13g2_antennanp
export ANTENNA_ITERATIONS   := 5
export ANTENNA_RATIO_MARGIN := 30
export ROUTE_ANTENNA_ROUNDS := 2

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
export ROUTE_END_ITERATION := 64

# The trunk pass keeps every routed net, so a spacing marker between two of
# them, left by a repair round's resizing, is out of its reach: in run C23
# the first round's pass spent its 64 iterations on one between _06141_ and
# net11349 on Metal4 (2030.3, 927.9). The general route that follows the
# pass clears such markers, and the trunks are routed by the third
# iteration.
export TRUNK_END_ITERATION := 8

# ----------------------------------------------------------------------------
# Repair after routing
# ----------------------------------------------------------------------------

# Timed at the sign-off corners' extraction, so small margins suffice
export ECO_SETUP_MARGIN := 0.05
export ECO_HOLD_MARGIN  := 0.02

# Repair stops once every path keeps its margin, so the top signed off
# within 0.01 ns of 0.05 ns in runs C21 and C22 whatever its clock, and
# 0.055 ns after the first round of run C24. The top aims at 0.15 ns, so its
# rounds repair to 0.20 ns. The partition keeps 0.05 ns and its +0.131 ns.
correlator_ECO_SETUP_MARGIN := 0.05
tracker_ECO_SETUP_MARGIN    := 0.20
