# ============================================================================
# spare_reach_short.mk : a spare reach that the lattice cannot meet
# ============================================================================

# flow/spares.py, run in the spares stage's session with this file read
# after the Makefile, must stop on a row site beyond the reach, since twice
# the floorplan's count of clusters cannot cover the rows within 150 um.
export SPARE_REACH := 150
