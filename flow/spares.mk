# ============================================================================
# spares.mk : spare cells for metal-only changes
# ============================================================================

# Each cluster holds the cells that a late functional fix of this block is
# likely to need (the specification's spare-cell section gives the reasons):
# a scan register bit and two 2:1 selects (an enable's recirculation and a
# select of its own), a compare bit in both senses, NAND, NOR, a three-input
# qualifier, an and-or-invert, an inverter and a buffer of middle drive.
# The cells stand in two abutted rows, so that a cluster fits between the
# TopMetal1 straps of both levels (50.4 um pitch at the top, 6.4 um a pair).
export SPARE_PREFIX := spare_
export SPARE_ROW_A  := sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_mux2_1
export SPARE_ROW_B  := sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_nand2_1 sg13g2_nor2_1 \
  sg13g2_nand3_1 sg13g2_a21oi_1 sg13g2_inv_1 sg13g2_buf_4

# Inputs held low, but the register's reset, which is held inactive (high).
# The register's clock, scan enable and scan input are held low, and it
# joins no scan chain.
export SPARE_HIGH_PINS := RESET_B

# About 1% of the level's final cell area, as the floorplan estimates it
export SPARE_SHARE := 0.01

# The reach of a metal-only change at 7.407 ns (the specification's
# spare-cell section): a leg from a design cell of the weakest drive to a
# cluster, or from a spare through the cluster's buffer to its load, keeps
# under 0.4 ns of transition at the slow corner with up to 270 um of wire.
# A change may need any spare of the nearest cluster, so the reach runs from
# a register's centre to the farthest corner of that cluster's fixed cells.
# The clusters spread evenly over the rows, and more are added, up to twice
# the count, until no point of the rows lies beyond the reach.
export SPARE_REACH := 270

# Clearances: from the straps' via stacks, from the die edge (port buffers
# and pins) and from the clock pin, whose notch in the partition's abstract
# must stay free of metal
export SPARE_STRAP_CLEARANCE := 3.0
export SPARE_EDGE_CLEARANCE  := 45
export SPARE_CLOCK_CLEARANCE := 80
