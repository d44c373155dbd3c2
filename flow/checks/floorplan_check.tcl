source [file dirname [info script]]/../settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# outline
set core [$block getCoreArea]
set aspect [expr {[$core dx] / double([$core dy])}]
verdict [expr {abs($aspect - $aspect_ratio) <= 0.02}] aspect_ratio [format "%.3f, target %.2f" $aspect $aspect_ratio]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *fill* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set placed_utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
verdict [expr {$placed_utilization >= $placed_utilization_range_low && $placed_utilization <= $placed_utilization_range_high}] \
  utilization [format "%.1f%% of the core, allowed %.0f to %.0f%% before the clock tree" [expr {100 * $placed_utilization}] \
  [expr {100 * $placed_utilization_range_low}] [expr {100 * $placed_utilization_range_high}]]

# macros: orientation, pin edge and the edge that each one stands on
set region [$block findRegion $region_name]
set fence [lindex [$region getBoundaries] 0]
set boundary [$fence yMax]
set tolerance [expr {round(4 * 3.78 * $dbu)}]
set rules {
  u_in/u_in0 east west
  u_in/u_in1 east west
  u_fft/u_fftdl0 south north
  u_fft/u_fftdl1 south north
  u_eq/u_rxspec west north-east
  u_est/u_chest north boundary-above
  u_est/u_weights north boundary-above
  u_it/u_det/u_detin north south
  u_it/u_ic/u_smspec north south
  u_it/u_det/u_fwdmet south boundary-below
  u_it/u_det/u_smean south boundary-below
  u_it/u_det/u_llr south boundary-below
}
verdict [expr {[llength $macros] == [llength $rules] / 3}] macro_count "[llength $macros] macros"
foreach {path pin_side anchor} $rules {
  set inst ""
  foreach macro $macros {
    if {[hier_name $macro] eq "$path/u_macro"} {
      set inst $macro
    }
  }
  if {$inst eq ""} {
    verdict 0 macro:$path "not found"
    continue
  }
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      set pin_box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr count
    }
  }
  set offset_x [expr {($sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0) / ([$box xMax] - [$box xMin])}]
  set offset_y [expr {($sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0) / ([$box yMax] - [$box yMin])}]
  if {abs($offset_x) > abs($offset_y)} {
    set side [expr {$offset_x > 0 ? "east" : "west"}]
  } else {
    set side [expr {$offset_y > 0 ? "north" : "south"}]
  }
  verdict [expr {$side eq $pin_side}] macro_pins:$path "pins face $side ([$inst getOrient])"
  switch $anchor {
    west { set ok [expr {[$box xMin] - [$core xMin] < $tolerance}] }
    south { set ok [expr {[$box yMin] - [$core yMin] < $tolerance}] }
    north { set ok [expr {[$core yMax] - [$box yMax] < $tolerance}] }
    north-east { set ok [expr {[$core yMax] - [$box yMax] < $tolerance && [$core xMax] - [$box xMax] < $tolerance}] }
    boundary-above { set ok [expr {[$box yMin] >= $boundary - $tolerance && [$box yMin] - $boundary < $tolerance}] }
    boundary-below { set ok [expr {[$box yMax] <= $boundary && $boundary - [$box yMax] < $tolerance}] }
  }
  verdict $ok macro_place:$path "$anchor, at ([um [$box xMin]] [um [$box yMin]])"
  set inside [expr {[$box yMax] <= $boundary}]
  verdict [expr {$inside == [string match u_it/* $path]}] macro_domain:$path [expr {$inside ? "inside the fence" : "outside the fence"}]
}

# macro supply: every shape of every supply pin takes a via of its own net from above
proc bottom_layer {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

set landings [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [bottom_layer $box] ne "Metal4"} {
        continue
      }
      foreach macro $macros {
        set outline [$macro getBBox]
        if {[$box xMin] < [$outline xMax] && [$box xMax] > [$outline xMin] && [$box yMin] < [$outline yMax] && [$box yMax] > [$outline yMin]} {
          dict lappend landings "$macro [$net getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          break
        }
      }
    }
  }
}
set supply_pins 0
set bare {}
foreach macro $macros {
  set transform [$macro getTransform]
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set pin "[hier_name $macro]/[$mterm getName]"
    if {[$iterm getNet] eq "NULL"} {
      lappend bare "$pin unconnected"
      continue
    }
    set key "$macro [[$iterm getNet] getName]"
    set vias [expr {[dict exists $landings $key] ? [dict get $landings $key] : {}}]
    set shapes 0
    set missed 0
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set corner [odb::new_Point [$geometry xMin] [$geometry yMin]]
        set opposite [odb::new_Point [$geometry xMax] [$geometry yMax]]
        $transform apply $corner
        $transform apply $opposite
        set left [expr {min([$corner x], [$opposite x])}]
        set right [expr {max([$corner x], [$opposite x])}]
        set bottom [expr {min([$corner y], [$opposite y])}]
        set top [expr {max([$corner y], [$opposite y])}]
        incr shapes
        set reached 0
        foreach via $vias {
          lassign $via x_min y_min x_max y_max
          if {$x_min < $right && $x_max > $left && $y_min < $top && $y_max > $bottom} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          incr missed
        }
      }
    }
    if {$shapes == 0 || $missed > 0} {
      lappend bare "$pin $missed of $shapes stripes"
    }
  }
}
verdict [expr {$supply_pins > 0 && [llength $bare] == 0}] macro_supply \
  "$supply_pins supply pins, [llength $bare] with stripes off the grid [lrange $bare 0 4]"

# channels between macros and to the core edge: abutted (under one row) or at least the channel width;
# macros of the two supplies stand back to back across the region boundary, with the supply gap between them
set row [expr {round(3.78 * $dbu)}]
set least [expr {round($channel * $dbu)}]
set supply_gap [expr {($domain_gap_rows + 1) * $row}]
set narrow {}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    if {$first eq $second} {
      continue
    }
    set gap_x [expr {[$b xMin] - [$a xMax]}]
    set gap_y [expr {[$b yMin] - [$a yMax]}]
    set facing_y [expr {min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}]
    set facing_x [expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])}]
    set across [expr {[$a yMax] <= $boundary && [$b yMin] >= $boundary - $row}]
    foreach {gap facing} [list $gap_x $facing_y $gap_y $facing_x] {
      if {$across && $gap == $gap_y && $gap < $supply_gap} {
        continue
      }
      if {$facing && $gap >= $row && $gap < $least} {
        lappend narrow "[hier_name $first]-[hier_name $second] [um $gap]"
      }
    }
  }
  foreach gap [list [expr {[$a xMin] - [$core xMin]}] [expr {[$core xMax] - [$a xMax]}] \
      [expr {[$a yMin] - [$core yMin]}] [expr {[$core yMax] - [$a yMax]}]] {
    if {$gap >= $row && $gap < $least} {
      lappend narrow "[hier_name $first]-core [um $gap]"
    }
  }
}
verdict [expr {[llength $narrow] == 0}] channels "[llength $narrow] below $channel um [join $narrow {, }]"

# gateway: the east part of the boundary with no macro on either side
set reach [expr {round(200 * $dbu)}]
set west_of_gateway [$core xMin]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box yMax] > $boundary - $reach && [$box yMin] < $boundary + $reach} {
    set west_of_gateway [expr {max($west_of_gateway, [$box xMax])}]
  }
}
set gateway [expr {[$core xMax] - $west_of_gateway}]
verdict [expr {$gateway >= round($gateway_min * $dbu)}] gateway "[um $gateway] um, at least $gateway_min um"
set stray_clamps 0
set clamp_count 0
foreach inst [$block getInsts] {
  if {[string match u_iso/* [hier_name $inst]]} {
    incr clamp_count
    set box [$inst getBBox]
    if {[$box xMin] < $west_of_gateway || [$box yMin] < $boundary || [$box yMax] > $boundary + round(($clamp_band + 3.78) * $dbu)} {
      incr stray_clamps
    }
  }
}
verdict [expr {$clamp_count > 0 && $stray_clamps == 0}] clamps "$clamp_count cells of u_iso, $stray_clamps outside the gateway band"

# keep-outs: no cell on a macro or in a pin-edge halo
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blocked [$blockage getBBox]
  }
}
foreach macro $macros {
  lappend blocked [$macro getBBox]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $blocked {
    if {[$box xMin] < [$keep_out xMax] && [$box xMax] > [$keep_out xMin] && [$box yMin] < [$keep_out yMax] && [$box yMax] > [$keep_out yMin]} {
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] keep_outs "$intruders cells on a macro or a hard blockage"

# region membership and supply of every cell
set vdd [$block findNet VDD]
set switched [$block findNet VDD_IT]
set misplaced {}
set wrong_supply {}
set on_switched 0
set on_always 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside [expr {$center_x > [$fence xMin] && $center_x < [$fence xMax] && $center_y > [$fence yMin] && $center_y < [$fence yMax]}]
  set name [hier_name $inst]
  if {([string match u_it/* $name] && !$inside) || ([regexp {^u_[^/]+/} $name] && ![string match u_it/* $name] && $inside)} {
    lappend misplaced $name
  }
  set expected [expr {$inside ? $switched : $vdd}]
  set supplied 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne $expected} {
      lappend wrong_supply "$name/[[$iterm getMTerm] getName]"
      set supplied 0
    }
  }
  if {$supplied && $inside} {
    incr on_switched
  } elseif {$supplied} {
    incr on_always
  }
  if {$inside && [$inst getRegion] ne $region} {
    lappend misplaced "$name (not a member)"
  }
  if {!$inside && ![[$inst getMaster] isBlock] && [$box yMin] < [$fence yMax] && [$box xMax] > [$fence xMin] && [$box xMin] < [$fence xMax]} {
    lappend misplaced "$name (on the fence edge)"
  }
}
verdict [expr {[llength $misplaced] == 0}] region_membership "[llength $misplaced] cells on the wrong side [lrange $misplaced 0 4]"
verdict [expr {[llength $wrong_supply] == 0}] cell_supply \
  "$on_switched cells on VDD_IT, $on_always on VDD, [llength $wrong_supply] pins wrong [lrange $wrong_supply 0 4]"

# pins: signal sides and layers, supply taps
set sides {
  west {clk rst_n s_axis_* pctl_* scan_*}
  east {m_axis_*}
  north {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* irq}
}
set die [$block getDieArea]
set wrong_pins {}
set taps [dict create]
foreach term [$block getBTerms] {
  set name [$term getName]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } else {
        set side south
      }
      if {[$term getSigType] in {POWER GROUND}} {
        dict incr taps "[[$term getNet] getName] $side"
        if {$layer ni {TopMetal1 TopMetal2}} {
          lappend wrong_pins "$name on $layer"
        }
        continue
      }
      set expected ""
      dict for {edge patterns} $sides {
        foreach pattern $patterns {
          if {[string match $pattern [regsub {\[.*} $name ""]]} {
            set expected $edge
          }
        }
      }
      if {$side ne $expected || $layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend wrong_pins "$name $side $layer"
      }
    }
  }
}
verdict [expr {[llength $wrong_pins] == 0}] pins "[llength $wrong_pins] on a wrong side or layer [lrange $wrong_pins 0 4]"
set expected_taps {{VDD north} 2 {VSS north} 2 {VDD south} 2 {VSS south} 2 {VDD_IT south} 4}
verdict [expr {[lsort -stride 2 $taps] eq [lsort -stride 2 $expected_taps]}] supply_taps "$taps"

# routing layers of the flow
set flow_text [read [open [file dirname [info script]]/../place.tcl]]
verdict [regexp -- {set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5} $flow_text] routing_layers \
  "signals and clocks on Metal2 to Metal5"
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {[$shape isVia] == 0 && [[$shape getTechLayer] getRoutingLevel] > 5} {
      incr high_wires
    }
  }
}
verdict [expr {$high_wires == 0}] signal_wires "$high_wires signal wire shapes above Metal5"

# scan: every flop has its scan twin
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[dict exists $scan_twins $cell]} {
    lappend plain [hier_name $inst]
  } elseif {$cell in [dict values $scan_twins]} {
    incr scan_flops
  }
}
verdict [expr {[llength $plain] == 0 && $scan_flops > 0}] scan_flops "$scan_flops scan flops, [llength $plain] plain [lrange $plain 0 4]"

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
