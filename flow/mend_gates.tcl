# ============================================================================
# mend_gates.tcl : late gated branches hung higher up the tree
# ============================================================================

# Sourced by mend.tcl at sign-off parasitics. The tree stage balances on the
# placement estimate, which put the unload collector's port registers 0.2 ns
# earlier than extraction did (run TB: 3.137 to 3.355 ns routed, against the
# partitions' latest register at 3.175 ns). A gate whose registers end after
# the partitions' latest register is moved up the tree to the net that
# leaves the smallest spread over all sinks.
set late_derate [expr {1.05 * 1.07}]
set channel [open [lsearch -inline $::env(LIBERTY_SLOW) *$::env(PARTITION)_slow.lib]]
set view [read $channel]
close $channel
set clock_view [string range $view [string first "pin(\"$::env(CORE_CLOCK_PORT)\")" $view] end]
if {![regexp "timing_type : max_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" \
      $clock_view -> partition_path]} {
  error "mend_gates: no max_clock_tree_path on $::env(CORE_CLOCK_PORT) in the partition's slow view"
}
set partition_path [expr {$partition_path * $late_derate}]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
set partition_latest -inf
set earliest inf
set top_arrivals [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *lgcp* $ref]
      || "core_clk" ni [lmap clock [get_property $pin clock_domains] {get_full_name $clock}]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$ref eq $::env(PARTITION)} {
    set partition_latest [expr {max($partition_latest, $arrival + $partition_path)}]
  } else {
    set earliest [expr {min($earliest, $arrival)}]
    dict set top_arrivals [get_full_name $pin] $arrival
  }
}
puts $close [format "partitions' latest register %.3f ns, earliest top sink %.3f ns" $partition_latest $earliest]

proc branch_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[string match *_buf_* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pins {*}[branch_registers [$output getNet]]
    } else {
      lappend pins [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------
set raised 0
foreach inst [$block getInsts] {
  set clock_input [$inst findITerm CLK]
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || $clock_input eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set arrivals [lmap pin [branch_registers [$gated getNet]] {get_property $pin arrival_max_rise}]
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  set need [expr {$last - $partition_latest}]
  if {$need <= 0.0} {
    continue
  }

  # The rest of the sinks bound the spread that a move can reach
  set branch [lmap pin [branch_registers [$gated getNet]] {get_full_name $pin}]
  set others_first inf
  set others_last $partition_latest
  dict for {name arrival} $top_arrivals {
    if {$name ni $branch} {
      set others_first [expr {min($others_first, $arrival)}]
      set others_last [expr {max($others_last, $arrival)}]
    }
  }
  set spread_now [expr {max($others_last, $last) - min($others_first, $first)}]

  # Up the tree, net by net. The gate either joins a net with room, or
  # joins it through a clock buffer of its own, which gains what the level
  # below gained. The move that leaves the smallest spread is taken.
  set gate_arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  set leaf [$clock_input getNet]
  set net $leaf
  set below_gain 0.0
  set target ""
  set best $spread_now
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver eq "NULL"} {
      break
    }
    set parent_arrival [get_property [get_pins "[[$parent_driver getInst] getName]/[[$parent_driver getMTerm] getName]"] arrival_max_rise]
    set loads 0
    foreach iterm [$parent getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads < $::env(CTS_CLUSTER_SIZE)} {
      foreach {option gain} [list direct [expr {$gate_arrival - $parent_arrival}] buffered $below_gain] {
        set spread [expr {max($others_last, $last - $gain) - min($others_first, $first - $gain)}]
        if {$gain > 0.0 && $spread < $best - 0.01} {
          set best $spread
          set target $parent
          set how $option
          set moved_gain $gain
        }
      }
    }
    set below_gain [expr {$gate_arrival - $parent_arrival}]
    set net $parent
  }
  if {$target eq ""} {
    puts $close [format "%-64s branch ends %.3f ns late, no move narrows the spread of %.3f ns" \
      [$inst getName] $need $spread_now]
    continue
  }
  set gain $moved_gain

  set leaf_name [$leaf getName]
  $clock_input disconnect
  $clock_input connect $target
  lappend mended $target
  if {$how eq "buffered"} {
    set box [$inst getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set inserted [insert_buffer -buffer_cell [[[[$target getFirstOutput] getInst] getMaster] getName] -net [$target getName] \
      -load_pins [list "[$inst getName]/CLK"] -location $location -buffer_name mend_gate -net_name mend_gate]
    lappend mended [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $inserted -filter "direction==output"]]]
    incr count
  }
  set loads 0
  foreach iterm [$leaf getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads} {
    lappend mended $leaf
  } else {
    set buffer [[$leaf getFirstOutput] getInst]
    set feed [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    lappend mended $feed
  }
  incr raised
  puts $close [format "%-64s branch %.3f to %.3f ns, moved from %s to %s (%s), about %.3f ns earlier, spread %.3f ns" \
    [$inst getName] $first $last $leaf_name [$target getName] $how $gain $best]
}
puts $close "gated branches moved up the tree $raised"
