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

# The writer puts the time of writing under its header, so that two builds
# of one layout gave other checksums (review row R18). That line is written
# as a fixed one, and a header in another form stops the stage.
set channel [open $::env(OUTPUT).tmp]
set text [read $channel]
close $channel
set count [regsub -line {^(# Created by write_sdc\n)# [A-Z][a-z]{2} [A-Z][a-z]{2} +\d+ \d\d:\d\d:\d\d \d{4}$} \
  $text {\1# time of writing left out, so that rebuilds give equal checksums} text]
if {$count != 1} {
  error "handoff_sdc: no dated write_sdc header in $::env(OUTPUT).tmp"
}
set channel [open $::env(OUTPUT).tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
