# ============================================================================
# top_balance.tcl : top's core_clk sinks into the partitions' window
# ============================================================================

# Sourced by cts.tcl right after the tree builder, ahead of the repairs. The
# builder balances each listed net on its own, so the SRAM clocks came out
# 0.5 ns ahead of the registers and the unload collector's gated branch
# 0.25 ns behind them (run T9). Every top sink is brought inside the window
# that the partitions' registers span, widened by balance_margin on each
# side: late gated branches are hung higher up the tree, the partition
# feeds are delayed together until the latest top register is inside, and
# early branches and sinks get clock buffers.
set balance_margin  0.40
set balance_passes  16
set balance_step    0.25
set balance_fanout  $::env(CTS_CLUSTER_SIZE)
set late_derate     [expr {1.05 * 1.07}]

# On the routed tree the window is the partitions' span itself, narrowed by
# a guard for the rerouting of the nets that a pass touches
set balance_guard   0.020
if {![info exists ::balance_routed]} {
  set ::balance_routed 0
}

# ----------------------------------------------------------------------------
# Partition clock tree paths
# ----------------------------------------------------------------------------

# From the slow view, with the long-life grade's late cell derate that the
# top applies to the partition's arcs
set channel [open [lsearch -inline $::env(LIBERTY_SLOW) *$::env(PARTITION)_slow.lib]]
set view [read $channel]
close $channel
set clock_pin [string range $view [string first "pin(\"$::env(CORE_CLOCK_PORT)\")" $view] end]
foreach {type name} {min_clock_tree_path partition_early max_clock_tree_path partition_late} {
  if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" \
        $clock_pin -> value]} {
    error "top_balance: no $type arc on $::env(CORE_CLOCK_PORT) in the partition's slow view"
  }
  set ::$name [expr {$value * $late_derate}]
}

# ----------------------------------------------------------------------------
# Sink arrivals
# ----------------------------------------------------------------------------

# Register, macro and partition clock pins of core_clk, each with its
# earliest and latest arrival. Clock gates are not sinks: their branches
# are walked through.
proc clock_sink_arrivals {} {
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {"core_clk" ni [lmap clock [get_property $pin clock_domains] {get_full_name $clock}]} {
      continue
    }
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *lgcp* $ref]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) >= 1e6} {
      continue
    }
    if {$ref eq $::env(PARTITION)} {
      dict set arrivals [get_full_name $pin] [list [expr {$arrival + $::partition_early}] \
        [expr {$arrival + $::partition_late}] partition]
    } else {
      dict set arrivals [get_full_name $pin] [list $arrival $arrival top]
    }
  }
  return $arrivals
}

proc iterm_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_outputs {inst} {
  set nets {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [sta::is_clock [iterm_pin $output]]} {
      lappend nets [$output getNet]
    }
  }
  return $nets
}

# Sinks below a tree net, through buffers and gates
proc subtree_sinks {net} {
  if {[dict exists $::subtree [$net getName]]} {
    return [dict get $::subtree [$net getName]]
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [get_full_name [iterm_pin $iterm]]
    if {[dict exists $::arrivals $name]} {
      lappend sinks $name
      continue
    }
    foreach output [clock_outputs [$iterm getInst]] {
      lappend sinks {*}[subtree_sinks $output]
    }
  }
  dict set ::subtree [$net getName] $sinks
  return $sinks
}

proc arrival_range {sinks {side top}} {
  set early inf
  set late -inf
  foreach sink $sinks {
    lassign [dict get $::arrivals $sink] first last kind
    if {$side ne "all" && $kind ne $side} {
      continue
    }
    set early [expr {min($early, $first)}]
    set late [expr {max($late, $last)}]
  }
  return [list $early $late]
}

# ----------------------------------------------------------------------------
# Late gated branches
# ----------------------------------------------------------------------------

# A gate whose branch ends after the window is moved to the input net of
# the tree buffer that drives it, one level a pass. A buffer left without
# loads goes. Gates on a shared branch stay, because one raised gate puts
# its stage a buffer ahead of the next (run Y1 lost 0.13 ns on the
# normalizer's stage 7 to 8 paths that way). Raising the whole group moved
# it a full tree stage in the first pass, before the feeds' delay had
# widened the window, and lost 0.04 ns on stage 1 to 2 (run Y4), so a late
# group is left to the feeds' delay like any late top register.
proc raise_late_gates {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_input [$inst findITerm CLK]
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || $clock_input eq "NULL" || [$gated getNet] eq "NULL"} {
      continue
    }
    lassign [arrival_range [subtree_sinks [$gated getNet]]] early late
    if {$late <= $::balance_high} {
      continue
    }
    set leaf [$clock_input getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::clock_buffers} {
      continue
    }
    set buffer [$driver getInst]
    if {[string match clock_shared_* [$buffer getName]]} {
      continue
    }
    set parent [[$buffer findITerm A] getNet]
    if {$parent eq "NULL" || [llength [$parent getITerms]] > $::balance_fanout} {
      continue
    }
    $clock_input disconnect
    $clock_input connect $parent
    puts [format "top_balance: %s branch ends at %.3f ns, moved from %s to %s" \
      [$inst getName] $late [$leaf getName] [$parent getName]]
    set loads 0
    foreach iterm [$leaf getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {!$loads} {
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf
    }
    incr moved
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Partition feeds
# ----------------------------------------------------------------------------

# The register tree's far leaves end after the window, and no gate sits
# above them, so both feeds get one trunk buffer a pass at their drivers.
# Each feed keeps the same count, which holds the four clock pins together.
proc delay_partition_feeds {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set feeds {}
  foreach name $::partition_feed_nets {
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      get_full_name [iterm_pin $iterm]
    }]
    set box [[$net getFirstOutput] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set inst [insert_buffer -buffer_cell $::clock_root_buffer -net $name -load_pins $loads \
      -location $location -buffer_name clock_feed -net_name clock_feed_net]
    [$block findInst [get_full_name $inst]] setSourceType NETLIST
    lappend feeds [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
    incr ::balance_buffers
  }
  set ::partition_feed_nets $feeds
}

# ----------------------------------------------------------------------------
# Early branches and sinks
# ----------------------------------------------------------------------------
proc delay_buffers {net loads} {
  set driver [$net getFirstOutput]
  set anchor [expr {$driver ne "NULL" ? $driver : [lindex [$net getITerms] 0]}]
  set box [$anchor getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]

  # A buffer of the driver's own drive adds about one stage of the tree
  set master [expr {$driver ne "NULL" ? [[[$driver getInst] getMaster] getName] : ""}]
  if {$master ni $::clock_buffers} {
    set master [lindex $::clock_buffers end]
  }
  # Buffers and nets take different prefixes, because insert_buffer numbers
  # each from its own counter, and run C3 got a buffer and a net of one name,
  # which the netlist reader refused and the extraction left unannotated
  set options [list -buffer_cell $master -net [get_full_name [get_nets -of_objects [iterm_pin $anchor]]] \
    -location $location -buffer_name clock_balance -net_name clock_balance_net]
  if {[llength $loads]} {
    lappend options -load_pins $loads
  }
  insert_buffer {*}$options
  incr ::balance_buffers
}

# A branch whose top sinks all come early is delayed at its root, while its
# latest sink stays inside the window. Otherwise the search goes down the
# tree, and early sinks on a mixed net get a buffer of their own.
proc balance_branch {net} {
  lassign [arrival_range [subtree_sinks $net]] early late
  if {$early >= $::balance_low} {
    return
  }
  if {$late + $::balance_step <= $::balance_high} {
    delay_buffers $net {}
    return
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [get_full_name [iterm_pin $iterm]]
    if {[dict exists $::arrivals $name]} {
      lassign [dict get $::arrivals $name] first last kind
      if {$kind eq "top" && $first < $::balance_low && $last + $::balance_step <= $::balance_high} {
        lappend loads $name
      }
      continue
    }
    foreach output [clock_outputs [$iterm getInst]] {
      balance_branch $output
    }
  }
  if {[llength $loads]} {
    delay_buffers $net $loads
  }
}

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

# Clock wires are estimated as Metal4 here. On run T7's routed layout that
# put SRAM clocks, partition pins and registers 0.14 to 0.18 ns behind
# their extracted arrivals on average, where the platform's clock setting
# put them 0.44 to 0.65 ns behind and apart by class.
proc estimate_clock_sinks {} {
  if {!$::balance_routed} {
    source $::env(RC_SETTINGS)
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
  }
  set ::arrivals [clock_sink_arrivals]
  set ::subtree [dict create]
  lassign [arrival_range [dict keys $::arrivals] partition] ::partition_first ::partition_last
  lassign [arrival_range [dict keys $::arrivals] top] ::top_first ::top_latest

  # The feeds follow the top's registers without their last half percent.
  # On run T7's routed layout the estimate put 13 sinks, behind two leaf
  # buffers fed at a 0.98 ns slew, 0.5 ns later than extraction, and the
  # rest within 0.3 ns of it.
  set lates [lsort -real [lmap sink [dict keys $::arrivals] {
    lassign [dict get $::arrivals $sink] first last kind
    if {$kind ne "top"} continue
    set last
  }]]
  set ::top_last [lindex $lates [expr {int(0.995 * ([llength $lates] - 1))}]]
  if {$::balance_routed} {
    set ::balance_low  [expr {$::partition_first + $::balance_guard}]
    set ::balance_high [expr {$::partition_last - $::balance_guard}]
  } else {
    set ::balance_low  [expr {$::partition_last - $::balance_margin}]
    set ::balance_high [expr {$::partition_first + $::balance_margin}]
  }
  puts [format "top_balance: partitions' registers %.3f to %.3f ns, top sinks %.3f to %.3f ns (%.3f at 99.5%%), window %.3f to %.3f ns" \
    $::partition_first $::partition_last $::top_first $::top_latest $::top_last $::balance_low $::balance_high]
}

proc balance_clock_sinks {} {
  set tap [[ord::get_db_block] findNet $::tap_net]
  set ::balance_buffers 0
  set_propagated_clock [all_clocks]
  for {set pass 1} {$pass <= $::balance_passes} {incr pass} {
    estimate_clock_sinks
    set before $::balance_buffers
    set moved [raise_late_gates]
    if {!$moved && $::top_last > $::balance_high + 0.05} {
      delay_partition_feeds
    } elseif {!$moved} {
      balance_branch $tap
    }
    puts "top_balance: pass $pass, $moved gates moved, [expr {$::balance_buffers - $before}] buffers"
    if {!$moved && $::balance_buffers == $before} {
      break
    }
  }
  estimate_clock_sinks
  puts "top_balance: $::balance_buffers balance buffers"
  source $::env(RC_SETTINGS)
}

# One pass on the routed tree at extracted parasitics, from the repair
# rounds. The estimate at the tree stage put the kernel buffers' SRAM clocks
# 0.29 ns later than extraction found them on run C18's routed top, against
# about 0.13 ns for the other sinks, because it takes the clock wires at
# Metal4's minimum width. The touched nets have no parasitics until the
# next round's extraction, so each round adds one stage at most.
proc read_routed_tree {} {
  set block [ord::get_db_block]
  set ::clock_buffers {}
  set ::tap_net ""
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![sta::is_clock [iterm_pin $output]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match *_buf_* $master] && $master ni $::clock_buffers} {
      lappend ::clock_buffers $master
    }
    if {[regexp {^clock_tap\d+$} [$inst getName]]} {
      set ::tap_net [[$output getNet] getName]
    }
  }
  if {$::tap_net eq ""} {
    error "top_balance: no clock_tap buffer on the routed tree"
  }
  set ::clock_buffers [lsort $::clock_buffers]
  set_propagated_clock [all_clocks]
  estimate_clock_sinks
}

proc balance_routed_tree {} {
  set block [ord::get_db_block]
  set ::balance_buffers 0
  set before [lmap inst [$block getInsts] {$inst getName}]
  balance_branch [$block findNet $::tap_net]
  set added {}
  foreach inst [$block getInsts] {
    if {[string match clock_balance* [$inst getName]] && [$inst getName] ni $before} {
      lappend added $inst
    }
  }

  # Nets that now drive tree buffers alone take the trunk rule, as at the
  # tree stage, so that the trunk pass routes them
  set rule [$block findNonDefaultRule clock_trunk]
  set masters [lmap name $::clock_buffers {[ord::get_db] findMaster $name}]
  foreach inst $added {
    foreach iterm [list [$inst findITerm A] [$inst findITerm X]] {
      set net [$iterm getNet]
      set trunk 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getMaster] ni $masters} {
          set trunk 0
        }
      }
      $net setNonDefaultRule [expr {$trunk ? $rule : "NULL"}]
    }
  }
  return $added
}

if {!$::balance_routed} {
  balance_clock_sinks
}
