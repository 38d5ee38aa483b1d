# ============================================================================
# spare_reach_place.tcl : the place stage's checks on a placed layout
# ============================================================================
#
# Run in the place stage's session with INPUT set to a placed layout and
# OUTPUT and CHECK_REPORT set to scratch paths. OUTPUT is never written.

source flow/common.tcl
read_db $::env(INPUT)
read_constraints

set check_spare_reach 1
source flow/check_stage.tcl
