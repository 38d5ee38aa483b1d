# ============================================================================
# cts.mk : clock tree and post-tree repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the clock too, so no cluster holds more
# sinks than that. Repeaters every 200 um gave the partition 0.3 ns less
# insertion delay than every 100 um, and less skew between the gated trees.
export CTS_CLUSTER_SIZE     := 8
export CTS_CLUSTER_DIAMETER := 60
export CTS_BUFFER_DISTANCE  := 200

# Clock gates of the top that exchange data and move to one shared buffer,
# as name and instance pattern. The score normalizer's eleven stage gates
# pass data from each stage to the next, and in runs C21 and C22 its worst
# path (stage gate 1 to stage gate 2) had 0.584 ns of clock against it,
# mostly derate on the tree stages the two branches did not share.
export SHARED_CLOCK_BRANCHES := normalizer *u_normalizer.gen_stage_gate*

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Delay cells are freed for hold repair, and the rest of the placement list
# stands
export CTS_DONT_USE     := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp \
                           sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1
# The routed scan data paths came out 14 ps short of hold with 30 ps in
# hand at the tree (run R3)
export HOLD_MARGIN      := 0.08
export CTS_SETUP_MARGIN := 0.0

# Hold repair leaves this much setup slack on a path it delays. Without it,
# the repair lifted g_lane[6]'s low accumulator bit at fast from 0.079 to
# the 0.08 ns margin with a delay cell that also drives the carry chain, and
# the lane's setup slack at slow fell from 0.637 to 0.063 ns (run C18). The
# top keeps the stock behaviour, since no such path limits it.
correlator_CTS_HOLD_SETUP_MARGIN := 0.2
tracker_CTS_HOLD_SETUP_MARGIN    := 0.0

# The flat design's mean clock arrival takes in the partitions' registers and
# lay 0.102 ns after the top's own in run T12 (3.003 against 2.901 ns), so a
# top input met at sign-off missed flat timing by 0.012 ns. The top's repair
# stages time its core_clk inputs against budgets this much tighter.
export FLOW_INPUT_MARGIN := 0.12

# ----------------------------------------------------------------------------
# Both corners at every stage from the tree on
# ----------------------------------------------------------------------------
tracker_LIBERTY_fast = $(CELL_LIB_fast) $(SRAM_LIB_fast) $(VIEWS)/$(PARTITION)_fast.lib
