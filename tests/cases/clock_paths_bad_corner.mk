# ============================================================================
# clock_paths_bad_corner.mk : clock path report at an unknown corner
# ============================================================================

# The target must fail with this file, since no session has this corner:
#   make -f Makefile -f tests/cases/clock_paths_bad_corner.mk tracker-clock-paths
CLOCK_PATHS_CORNER := worst
CLOCK_PATHS_REPORT := $(BUILD)/tracker/clock_paths_bad_corner.txt
