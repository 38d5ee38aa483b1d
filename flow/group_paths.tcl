# ============================================================================
# group_paths.tcl : paths at a shared clock group's stage pairs and edges
# ============================================================================

source flow/common.tcl
source flow/corners.tcl
read_db $::env(INPUT)
if {$::env(SPEF_SLOW) ne ""} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
}
set ::clock_tree_built 1
read_constraints
if {$::env(SPEF_SLOW) eq ""} {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $::env(REPORT) w]

# ----------------------------------------------------------------------------
# Registers behind each gate of the group
# ----------------------------------------------------------------------------
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [$inst findITerm GCLK] eq "NULL"} {
      lappend found [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[sinks_below [$output getNet]]
      }
    }
  }
  return $found
}

# A list of escaped names matches only its plain ones, so each is found alone
proc cells_named {names} {
  return [lmap name $names {get_cells $name}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match $::env(GROUP_PATTERN) [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
    lappend gates [$inst getName]
  }
}
set gates [lsort -dictionary $gates]
if {[llength $gates] < 2} {
  error "group_paths: $::env(GROUP_PATTERN) matches [llength $gates] clock gates"
}
set members {}
foreach gate $gates {
  set registers [sinks_below [[[$block findInst $gate] findITerm GCLK] getNet]]
  if {![llength $registers]} {
    error "group_paths: no register behind $gate"
  }
  set ::stage($gate) $registers
  lappend members {*}[lmap cell [cells_named $registers] {get_full_name $cell}]
}

# ----------------------------------------------------------------------------
# Worst path of each pair
# ----------------------------------------------------------------------------
# An empty end stands for every register outside the group
proc worst_row {label from to side scene} {
  set options [list -path_delay $side -scenes [sta::find_scene $scene] -sort_by_slack]
  if {[llength $from]} {
    lappend options -from [cells_named $from]
  }
  if {[llength $to]} {
    lappend options -to [cells_named $to]
  }
  if {![llength $from] || ![llength $to]} {
    lappend options -group_path_count 400 -endpoint_path_count 4
  } else {
    lappend options -group_path_count 1
  }
  set paths {}
  foreach path [find_timing_paths {*}$options] {
    set start [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]]
    set end [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]]
    if {(![llength $from] && $start in $::members) || (![llength $to] && $end in $::members)} {
      continue
    }
    lappend paths $path
    break
  }
  if {![llength $paths]} {
    return [format "%-24s %-5s %-4s  %s" $label $scene $side "no path"]
  }
  # A later search frees the path, so its figures are read first
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  sta::redirect_string_begin
  report_checks -path_delay $side -scenes [sta::find_scene $scene] -through [get_pins $start] \
    -to [get_pins $end] -format full_clock_expanded -digits 4
  set text [sta::redirect_string_end]
  # The timer prints no pessimism line where the two clock paths share nothing
  if {![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
    set credit 0.0
  }
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "group_paths: no slack line in the report of $label"
  }
  return [format "%-24s %-5s %-4s %8.4f %8.4f  %s -> %s" $label $scene $side \
    $slack $credit $start $end]
}

puts $report "shared clock group $::env(GROUP_PATTERN): worst path of each stage pair and edge, ns"
puts $report [format "%-24s %-5s %-4s %8s %8s  %s" pair corner side slack credit "startpoint -> endpoint"]
set pairs [list [list "into stage 1" {} $::stage([lindex $gates 0])]]
for {set index 0} {$index < [llength $gates] - 1} {incr index} {
  lappend pairs [list "stage [expr {$index + 1}] to [expr {$index + 2}]" \
    $::stage([lindex $gates $index]) $::stage([lindex $gates [expr {$index + 1}]])]
}
lappend pairs [list "out of stage [llength $gates]" $::stage([lindex $gates end]) {}]
foreach pair $pairs {
  lassign $pair label from to
  puts $report [worst_row $label $from $to max slow]
  puts $report [worst_row $label $from $to min slow]
  puts $report [worst_row $label $from $to min fast]
}
close $report
