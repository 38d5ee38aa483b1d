# ============================================================================
# common.tcl : session setup shared by the OpenROAD stages
# ============================================================================

set_thread_count 8

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC sees the same mode and corner variables as sign-off. Warnings of
# objects not found are captured and fail the stage, because a constraint
# that matches nothing is silently dropped by the timer. A repair stage may
# pass a margin that the top's SDC takes off its core_clk input budgets.
proc read_constraints {{input_margin 0.0}} {
  set ::SIGNOFF_MODE   $::env(SIGNOFF_MODE)
  set ::SIGNOFF_CORNER $::env(SIGNOFF_CORNER)
  set ::SIGNOFF_ROLE   $::env(SIGNOFF_ROLE)
  set ::FLOW_INPUT_MARGIN $input_margin

  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "reading $::env(SDC_FILE) failed: $message"
  }

  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $text]
  if {$unmatched} {
    error "$unmatched constraint(s) in $::env(SDC_FILE) match nothing"
  }

  source $::env(RC_SETTINGS)
}

# Halos are added once the power grid is built, because the grid puts no
# via inside a halo, and the rail on a halo's edge then lost its via stacks
# to TopMetal1 along the whole macro (13.6 mV of drop above the score memory).
proc add_macro_halos {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$inst getHalo] ne "NULL"} {
      continue
    }
    set halo [expr {[$master getName] eq $::env(PARTITION) ? $::env(PARTITION_HALO) : $::env(MACRO_HALO)}]
    set width [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $width $width $width $width
  }
}

proc write_stage_db {path} {
  write_db $path.tmp
  file rename -force $path.tmp $path
}
