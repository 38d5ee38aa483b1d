# ============================================================================
# synth.tcl : Yosys synthesis to the slow corner
# ============================================================================

yosys -import

set top        $::env(DESIGN_NAME)
set output_dir $::env(OUTPUT_DIR)
set cell_lib   $::env(CELL_LIB)

# ----------------------------------------------------------------------------
# Libraries and RTL
# ----------------------------------------------------------------------------
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list -D SYNTHESIS --top $top --ignore-assertions --threads 8]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $top

# No instance overrides a parameter, but the frontend copies a generate
# loop variable of the black box onto each instance, which the netlist
# reader of OpenROAD rejects.
foreach module $::env(BLACKBOXES) {
  set text [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# Registers that the RTL copies on purpose, one for each lane, would be
# merged into one flop that drives every lane across the level, so they are
# kept apart. The frontend leaves registers with an asynchronous reset as
# $aldff until opt_dff runs, so that type is matched as well.
if {[llength $::env(KEEP_REGISTERS)]} {
  yosys proc
  yosys flatten
  foreach pattern $::env(KEEP_REGISTERS) {
    yosys "setattr -set keep 1 w:$pattern %ci1:+\$dff,\$adff,\$aldff\[Q\] w:$pattern %d"
  }
}

synth -top $top -flatten {*}$::env(SYNTH_ARGS) -run :fine

# Wide adders only get parallel-prefix carries where a level asks for them
if {$::env(PREFIX_ADDER_WIDTH) > 0} {
  techmap -map +/techmap.v -map +/choices/kogge-stone.v t:\$alu r:Y_WIDTH>=$::env(PREFIX_ADDER_WIDTH) %i
}
synth -top $top {*}$::env(SYNTH_ARGS) -run fine:check
chformal -remove
delete t:\$print
opt -purge

# Flops are named after the register they hold, so that scan, timing
# reports and equivalence all see the RTL names.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints_file $output_dir/abc.constr
set channel [open $constraints_file w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel

# The area recipe maps for delay against -D and gave faster logic on this
# kit than the stock speed recipe.
set abc_recipe "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -D $::env(CLOCK_PERIOD_PS) -liberty $cell_lib {*}$dont_use \
  -constr $constraints_file -script $abc_recipe

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
tee -o $output_dir/synth_check.txt check -mapped
check -assert -mapped
set stat_libs [list -liberty $cell_lib]
foreach lib $::env(MACRO_LIBS) {
  lappend stat_libs -liberty $lib
}
tee -q -o $output_dir/synth_stat.json stat -json {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $output_dir/synth.v.tmp
file rename -force $output_dir/synth.v.tmp $output_dir/synth.v
