# ============================================================================
# handoff_sdc.tcl : constraints of one mode and corner as read
# ============================================================================

source flow/common.tcl
read_db $::env(INPUT)

# The parasitics are read first, so that the port budgets refer to the
# register nearest the routed tree's mean arrival, as in sign-off.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints

write_sdc -digits 4 $::env(OUTPUT).tmp
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
