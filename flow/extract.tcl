# ============================================================================
# extract.tcl : extraction at the sign-off corners' RC
# ============================================================================

# The platform's patterns are nominal, and its LEF gives Via1 to TopVia2 no
# resistance. Sign-off extracts with these cut resistances (ohm) and scales
# the nominal capacitance by 1.12 for the slow corner and 0.88 for the fast
# one, so the flow does the same to time against the same parasitics.
set ::cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::corner_capacitance {slow 1.12 fast 0.88}

proc extract_corners {spef} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef.tmp
  file rename -force $spef.tmp $spef

  set channel [open $spef]
  set text [read $channel]
  close $channel
  dict for {corner scale} $::corner_capacitance {
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    if {$scaled eq $text} {
      error "extract_corners: no '*C_UNIT 1 PF' line in $spef"
    }
    set path [file rootname $spef]_$corner.spef
    set channel [open $path.tmp w]
    puts -nonewline $channel $scaled
    close $channel
    file rename -force $path.tmp $path
    read_spef -corner $corner $path
  }
}
