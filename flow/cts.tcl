source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late_stages.tcl
read_corner_libraries
set input_db $results/4_place.odb
if {[info exists ::env(CTS_INPUT_DB)]} {
  set input_db $::env(CTS_INPUT_DB)
}
read_db $input_db
read_modes
define_flow_scenes
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set started [clock seconds]

# sram clock pins
# The clock pins are taken off before the tree is built and hung on the register tree below, so
# that each SRAM is clocked with its capture flops and not on a macro tree of its own.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# region clock gate
# The gate is a size-1 cell, and from its placed spot it drove the region's root buffer over a
# long wire (1.4 ns at the slow corner). It is moved to the west end of the gateway, the always-on
# spot nearest the middle of the fence that no macro covers.
foreach inst [$block getInsts] {
  if {[hier_name $inst] eq "u_seq/u_it_gate/u_icg"} {
    set gate $inst
  }
}
set gateway [lindex [[$block findRegion gateway_clamps] getBoundaries] 0]
$gate setLocation [$gateway xMin] [$gateway yMin]

# bank clock gates
# The placer puts a bank's gate by its enable flop, since it leaves clock nets out. Each gate
# moves to the middle of its registers, and a bank whose registers spread further than gate_span
# in x or y is split by location, each part getting a copy of the gate on the same enable, clock
# and test enable. The kit's only gate with a scan enable is of size 1, so a copy is cheaper than
# a long wire from one gate to a spread tree.
set gate_span 200.0

proc gate_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_x {iterm} {
  return [lindex [[$iterm getInst] getLocation] 0]
}

proc load_y {iterm} {
  return [lindex [[$iterm getInst] getLocation] 1]
}

# split a bank in halves along its longer side until each part fits the span
proc split_by_location {loads} {
  set span [expr {round($::gate_span * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set xs [lmap iterm $loads {load_x $iterm}]
  set ys [lmap iterm $loads {load_y $iterm}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || ($width <= $span && $height <= $span)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? "load_x" : "load_y"}]
  set sorted [lsort -integer -command [list apply {{axis first second} {
    expr {[$axis $first] - [$axis $second]}
  }} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_by_location [lrange $sorted $half end]]]
}

set bank_gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && $inst ne $gate} {
    lappend bank_gates $inst
  }
}
set gate_lines {}
foreach bank_gate $bank_gates {
  set gated_net [[$bank_gate findITerm GCLK] getNet]
  set parts [split_by_location [gate_loads $gated_net]]
  set copy 0
  foreach part $parts {
    if {$copy == 0} {
      set cell $bank_gate
    } else {
      set cell [odb::dbInst_create $block [$bank_gate getMaster] "[$bank_gate getName]_copy$copy"]
      foreach pin {CLK GATE SCE} {
        [$cell findITerm $pin] connect [[$bank_gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
      [$cell findITerm GCLK] connect $net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set xs [lmap iterm $part {load_x $iterm}]
    set ys [lmap iterm $part {load_y $iterm}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend gate_lines [format "%-48s %6d %9.1f %9.1f" [hier_name $cell] [llength $part] \
      [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    incr copy
  }
}
puts "bank clock gates: [llength $bank_gates], with their copies [llength $gate_lines]"
puts "region members after the gate copies: [join_region]"
global_connect
detailed_placement

# trees for clk, clk_it behind the gate, and hclk
# Leaves take 7 sinks, one under the fanout limit of 8, so that every SRAM clock pin finds
# room on a nearby leaf.
set fanout_limit 8
set cluster_size 7
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis -sink_clustering_size $cluster_size {*}$cts_args

# leaf nets of a tree: those that a tree cell drives into register clock pins
proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
        set is_leaf 1
      }
    }
    if {$is_leaf && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# each sram clock pin joins the nearest leaf of its own tree that has room under the fanout limit
set hung {}
foreach {iterm root} $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 1e30
  foreach net [clock_leaf_nets $root] {
    if {[net_loads $net] >= $fanout_limit} {
      continue
    }
    lassign [[net_driver $net] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of [$root getName] has room for [hier_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  lappend hung [format "%-36s %-6s %-24s %8.1f" [hier_name [$iterm getInst]] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# port budgets follow the tree once it is built
set ::clock_tree_built 1
read_modes

# sram clock lead
# Each SRAM answers late in the cycle, so its clock pin moves up its tree to the net that clocks it
# closest to macro_clock_lead ahead of the mean clock of its capture row. Candidates are the nets
# with room under the fanout limit whose driver lies within macro_clock_reach of the pin, and the
# few whose driver is nearest the goal are timed with their wire. The lead is derived in
# doc/clocks.rst.
set macro_clock_lead 0.40
set macro_clock_reach 700.0
set macro_clock_trials 4

proc tree_nets {root} {
  set nets [list $root]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set leads {}
foreach {iterm root} $sram_clocks {
  set macro [$iterm getInst]
  set prefix [string range [hier_name $macro] 0 end-7]
  set capture_arrivals {}
  foreach pin [get_pins -hierarchical -quiet "${prefix}rdata*/CLK"] {
    set arrival [pin_latency $pin slow]
    if {[string is double -strict $arrival]} {
      lappend capture_arrivals $arrival
    }
  }
  if {[llength $capture_arrivals] == 0} {
    error "no clocked capture flop found for [hier_name $macro]"
  }
  set capture [expr {[tcl::mathop::+ {*}$capture_arrivals] / [llength $capture_arrivals]}]
  set goal [expr {$capture - $macro_clock_lead}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set candidates {}
  foreach net [tree_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [net_loads $net] >= $fanout_limit} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $macro_clock_reach * $dbu} {
      continue
    }
    # the output of a tree inverter carries the falling edge, has no rising arrival ("---") and is
    # passed over, so a macro is hung only on a net of the clock's own phase
    set arrival [pin_latency [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slow]
    if {[string is double -strict $arrival] && $arrival < $goal} {
      lappend candidates [list [expr {$goal - $arrival}] $net]
    }
  }

  # the nearest candidates by driver arrival are tried in turn, each timed with its wire to the pin
  set pin [get_pins "[hier_name $macro]/[[$iterm getMTerm] getName]"]
  set best [$iterm getNet]
  set best_error [expr {abs([pin_latency $pin slow] - $goal)}]
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$macro_clock_trials - 1}]] {
    set previous [$iterm getNet]
    $iterm disconnect
    $iterm connect [lindex $candidate 1]
    estimate_parasitics -placement
    set error [expr {abs([pin_latency $pin slow] - $goal)}]
    if {$error < $best_error} {
      set best [lindex $candidate 1]
      set best_error $error
    }
    $iterm disconnect
    $iterm connect $previous
  }
  if {$best ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $best
  }
  estimate_parasitics -placement
  lappend leads $iterm $capture
}
estimate_parasitics -placement
set lead_lines {}
foreach {iterm capture} $leads {
  set pin "[hier_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
  set arrival [pin_latency [get_pins $pin] slow]
  lappend lead_lines [format "%-36s %-6s %8.3f %8.3f %8.3f" [hier_name [$iterm getInst]] [[$iterm getMTerm] getName] \
    $capture $arrival [expr {$capture - $arrival}]]
}

global_connect
puts "region members after the tree: [join_region]"
detailed_placement
estimate_parasitics -placement
set report [open $reports/cts.txt w]
puts $report "input $input_db"
puts $report "\nbank clock gates and copies: sinks, place x and y (um)"
puts $report [join $gate_lines \n]
puts $report "\nsram clock pins on the register tree"
puts $report [join $hung \n]
puts $report "\nsram clock lead at the slow corner: capture row mean, macro clock pin, lead (ns)"
puts $report [join $lead_lines \n]
puts $report "\nclock arrival after the tree, slow corner (ns)"
write_clock_figures $report slow
puts $report "\nclock arrival after the tree, fast corner (ns)"
write_clock_figures $report fast
puts $report ""
write_slack_figures $report tree
flush $report

# setup at the slow corner, hold at both, in every mode
repair_design
repair_timing -setup -setup_margin 0.05
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.1
set hold_cells [expr {[llength [$block getInsts]] - $before_hold}]

global_connect
puts "region members after repair: [join_region]"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

puts $report ""
write_slack_figures $report repaired
puts $report "hold cells $hold_cells"
puts $report "\nclock arrival after repair, slow corner (ns)"
write_clock_figures $report slow
puts $report "\nclock arrival after repair, fast corner (ns)"
write_clock_figures $report fast
puts $report "\nrun time [expr {[clock seconds] - $started}] s"
close $report
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $results/5_1_cts.odb
