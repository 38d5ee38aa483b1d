# ============================================================================
# rcx.tcl : extraction of the routed layout before repair
# ============================================================================

# Extraction reorders the wires in the database, so it runs in a session of
# its own and the repair reads its files
source flow/common.tcl
source flow/corners.tcl
source flow/extract.tcl
read_db $::env(INPUT)
extract_corners $::env(SPEF)
