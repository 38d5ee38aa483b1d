# ============================================================================
# handoff.tcl : netlists, abstract and parasitics of a level
# ============================================================================

read_db $::env(INPUT)
set name   [[ord::get_db_block] getName]
set output $::env(OUTPUT_DIR)/$name

# ----------------------------------------------------------------------------
# Netlists and abstract
# ----------------------------------------------------------------------------
write_verilog -remove_cells $::env(FILL_CELLS) $output.v.tmp
file rename -force $output.v.tmp $output.v

write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $output.pg.v.tmp
file rename -force $output.pg.v.tmp $output.pg.v

# A partition goes out with the abstract that the top was built on
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
  file copy -force $::env(ABSTRACT_LEF) $output.lef
} else {
  write_abstract_lef -bloat_occupied_layers $output.lef.tmp
  file rename -force $output.lef.tmp $output.lef
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The cut resistances are those of sign-off's extraction
source flow/extract.tcl
dict for {layer ohms} $::cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# A placed level has no wires yet, so it gets the placement estimate, which
# serves only for trial runs before routing.
set nominal $output.nominal.spef.tmp
if {$::env(PARASITICS) eq "extract"} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {!$routed} {
    error "$name has no routed nets to extract"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
} elseif {$::env(PARASITICS) eq "placement"} {
  foreach lib $::env(LIBERTY) {
    read_liberty $lib
  }
  source $::env(RC_SETTINGS)
  estimate_parasitics -placement -spef_file $nominal
} else {
  error "PARASITICS is $::env(PARASITICS), neither extract nor placement"
}
if {![file exists $nominal] || [file size $nominal] == 0} {
  error "no parasitics written for $name"
}

# The platform ships nominal extraction rules only. As in sign-off, the slow
# and fast corners scale every capacitance by 1.12 and 0.88 through the
# C_UNIT line, and resistance stays nominal. The header's *DATE, the time of
# writing, is written as a fixed one, so that two builds of one layout give
# equal checksums (review row R18).
foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
  set source [open $nominal]
  set target [open $output.$corner.spef.tmp w]
  set scaled 0
  set dated 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*DATE\s} $line]} {
      puts $target {*DATE "time of writing left out, so that rebuilds give equal checksums"}
      incr dated
      continue
    }
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      puts $target [format "*C_UNIT %g %s" [expr {$value * $factor}] $unit]
      set scaled 1
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    error "no C_UNIT line in the parasitics of $name"
  }
  if {$dated != 1} {
    error "$dated *DATE lines ahead of C_UNIT in the parasitics of $name, against one"
  }
  file rename -force $output.$corner.spef.tmp ${output}_$corner.spef
}
file delete $nominal
