# ============================================================================
# floorplan.mk : outline, macro and pin settings
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
export TARGET_UTILIZATION := 0.52
export AREA_GROWTH        := 0.15
export CORE_MARGIN_X      := 4.80
export CORE_MARGIN_Y      := 3.78
export GRID_LAYERS        := Metal1 Metal2 Metal3 Metal4 Metal5
export TRACK_PITCH_Y      := 0.42
export SIGNAL_ROUTING_LAYERS := Metal2-Metal5

# ----------------------------------------------------------------------------
# Top arrangement
# ----------------------------------------------------------------------------
export SPINE_HEIGHT   := 760
export CLOCK_CHANNEL  := 30
export ROW_CHANNEL    := 40
export PIN_CHANNEL    := 100
export TABLE_PAIR_GAP := 40
export KERNEL_SRAM    := RM_IHPSG13_1P_256x48_c2_bm_bist
export TABLE_SRAM     := RM_IHPSG13_1P_256x64_c2_bm_bist
export SCORE_SRAM     := RM_IHPSG13_1P_256x16_c2_bm_bist

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
export MACRO_HALO     := 20
export PARTITION_HALO := 20
export ROW_MIN_WIDTH  := 5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
export PIN_LAYERS_VERTICAL   := Metal2 Metal4
export PIN_LAYERS_HORIZONTAL := Metal3 Metal5
export PIN_PITCH             := 0.96
export PIN_LENGTH            := 1.0
export PIN_END_OFFSET        := 20
export CLOCK_PORTS           := core_clk

# The partition's clock pin is on Metal4, so that the top's trunk lands on it
# from the trunk layers. The abstract obstructs every layer above a pin, and
# the top reached the Metal2 pin of run T12 by 28 segments on Metal2 and
# Metal3 (349 um).
export PIN_CLOCK_LAYER       := Metal4
export CORE_CLOCK_PORT       := core_clk
