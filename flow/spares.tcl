# spare cell groups, sourced by the placement stage after global placement
# Each domain gets a regular array of groups. A group point that falls on a macro, a blockage,
# a macro channel, the clamp band or the gateway is nudged to the nearest free place, else dropped.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fence [lindex [[$block findRegion $region_name] getBoundaries] 0]
set clamp_region [$block findRegion gateway_clamps]
set clamp_box [lindex [$clamp_region getBoundaries] 0]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# group size
set group_area 0.0
set group_width 0.0
foreach row $spare_rows {
  set width 0.0
  foreach {kind master_name} $row {
    set master [$db findMaster $master_name]
    set width [expr {$width + [um [$master getWidth]]}]
    set group_area [expr {$group_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set group_width [expr {max($group_width, $width)}]
}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# keep-outs
# macros with their halos, every blockage (the soft ones cover the macro channels), the domain
# gap at the fence, the clamp band, and the gateway, where the crossing wires run
set keepouts {}
set halo [dbu [expr {$macro_well_halo + $pin_edge_halo}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set gap [dbu [expr {($domain_gap_rows + 1) * $row_height}]]
lappend keepouts [list [$core xMin] [expr {[$fence yMax] - $gap}] [$core xMax] [expr {[$fence yMax] + $gap}]]
lappend keepouts [list [$clamp_box xMin] [expr {[$fence yMax] - [dbu $clamp_band]}] [$core xMax] [$clamp_box yMax]]

# free row spans, and the cells that the legalizer may not move
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc row_at {x0 y x1} {
  foreach span $::row_spans {
    lassign $span row_x0 row_y row_x1 orient
    if {$row_y == $y && $row_x0 <= $x0 && $x1 <= $row_x1} {
      return $span
    }
  }
  return {}
}

# a group stands on two rows from the lower left corner (x, y), both snapped to the site grid
proc group_fits {x y domain_box} {
  global group_width row_height keepouts
  set box [list $x $y [expr {$x + [dbu $group_width] + [dbu 10.0]}] [expr {$y + 2 * [dbu $row_height]}]]
  lassign $domain_box dx0 dy0 dx1 dy1
  if {[lindex $box 0] < $dx0 || [lindex $box 1] < $dy0 || [lindex $box 2] > $dx1 || [lindex $box 3] > $dy1} {
    return 0
  }
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      return 0
    }
  }
  for {set row 0} {$row < 2} {incr row} {
    if {[row_at [lindex $box 0] [expr {$y + $row * [dbu $row_height]}] [lindex $box 2]] eq {}} {
      return 0
    }
  }
  return 1
}

proc snap {x y} {
  set site [dbu 0.48]
  set row [dbu $::row_height]
  set x [expr {[$::core xMin] + $site * round(($x - [$::core xMin]) / double($site))}]
  set y [expr {[$::core yMin] + $row * round(($y - [$::core yMin]) / double($row))}]
  return [list $x $y]
}

# array points of one domain at a given pitch, each nudged to the nearest fitting place
proc array_points {domain_box pitch} {
  lassign $domain_box x0 y0 x1 y1
  set columns [expr {max(1, round(($x1 - $x0) / double($pitch)))}]
  set rows [expr {max(1, round(($y1 - $y0) / double($pitch)))}]
  set step_x [expr {($x1 - $x0) / double($columns)}]
  set step_y [expr {($y1 - $y0) / double($rows)}]
  set nudge [dbu 10.0]
  set reach [expr {int(min($step_x, $step_y) / 3 / $nudge)}]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set center_x [expr {$x0 + ($column + 0.5) * $step_x - [dbu $::group_width] / 2}]
      set center_y [expr {$y0 + ($row + 0.5) * $step_y - [dbu $::row_height]}]
      set best {}
      for {set ring 0} {$ring <= $reach && $best eq {}} {incr ring} {
        for {set i -$ring} {$i <= $ring} {incr i} {
          for {set j -$ring} {$j <= $ring} {incr j} {
            if {max(abs($i), abs($j)) != $ring} {
              continue
            }
            lassign [snap [expr {$center_x + $i * $nudge}] [expr {$center_y + $j * $nudge}]] x y
            if {[group_fits $x $y $domain_box]} {
              set distance [expr {hypot($x - $center_x, $y - $center_y)}]
              if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
              }
            }
          }
        }
      }
      if {$best ne {}} {
        lappend points [lrange $best 1 2]
      }
    }
  }
  return $points
}

# the sparsest array that holds the groups that the outline was sized for
proc domain_array {domain_box count} {
  lassign $domain_box x0 y0 x1 y1
  set pitch [expr {sqrt(($x1 - $x0) * double($y1 - $y0) / $count)}]
  while {1} {
    set points [array_points $domain_box $pitch]
    if {[llength $points] >= $count || $pitch < [dbu 60.0]} {
      return $points
    }
    set pitch [expr {$pitch * 0.97}]
  }
}

# a clock net that no bank gate drives: the clock port's, or the region gate's
proc free_running {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      return [expr {[hier_name $inst] eq "u_seq/u_it_gate/u_icg"}]
    }
  }
  return 1
}

# the domain's free-running clock and synchronized reset, as most of its flops have them
proc domain_nets {in_region} {
  set clocks [dict create]
  set resets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [in_region $inst] != $in_region} {
      continue
    }
    if {![free_running [[$inst findITerm CLK] getNet]]} {
      continue
    }
    dict incr clocks [[$inst findITerm CLK] getNet]
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset eq "NULL"} {
      continue
    }
    set driver NULL
    foreach iterm [$reset getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver ne "NULL" && ![string match sg13g2_tie* [$driver getName]]} {
      dict incr resets $reset
    }
  }
  set picked {}
  foreach table [list $clocks $resets] {
    set best {}
    dict for {net count} $table {
      if {$best eq {} || $count > [lindex $best 1]} {
        set best [list $net $count]
      }
    }
    lappend picked [lindex $best 0]
  }
  return $picked
}

proc place_spare {name master_name x y orient} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

# one group: the cells side by side on two rows, the ties wired, the gates held
proc add_group {prefix x y clock reset} {
  global spare_rows spare_ties row_height
  set cells [dict create]
  set row 0
  foreach cells_of_row $spare_rows {
    set row_y [expr {$y + $row * [dbu $row_height]}]
    set cursor $x
    foreach {kind master_name} $cells_of_row {
      set width [[$::db findMaster $master_name] getWidth]
      while {1} {
        set box [list $cursor $row_y [expr {$cursor + $width}] [expr {$row_y + [dbu $row_height]}]]
        set blocked 0
        foreach obstacle $::obstacles {
          if {[overlaps $box $obstacle]} {
            set blocked 1
            set cursor [lindex $obstacle 2]
            break
          }
        }
        if {!$blocked} {
          break
        }
      }
      if {[row_at $cursor $row_y [expr {$cursor + $width}]] eq {}} {
        error "spare group $prefix does not fit its rows"
      }
      set orient [lindex [row_at $cursor $row_y [expr {$cursor + $width}]] 3]
      dict set cells $kind [place_spare ${prefix}_$kind $master_name $cursor $row_y $orient]
      set cursor [expr {$cursor + $width}]
    }
    incr row
  }
  dict for {tie pins} $spare_ties {
    set tie_inst [dict get $cells $tie]
    set net [odb::dbNet_create $::block [$tie_inst getName]_net]
    [$tie_inst findITerm L_LO] connect $net
    foreach pin $pins {
      lassign [split $pin /] kind terminal
      [[dict get $cells $kind] findITerm $terminal] connect $net
    }
    lappend ::held_nets $net
  }
  set flop [dict get $cells flop]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm RESET_B] connect $reset
  dict for {kind inst} $cells {
    if {$kind ne "flop"} {
      lappend ::held $inst
    }
  }
  return [dict values $cells]
}

# arrays
set groups_always_on [odb::dbIntProperty_find $block spare_groups_always_on]
set groups_region [odb::dbIntProperty_find $block spare_groups_region]
if {$groups_always_on eq "NULL" || $groups_region eq "NULL"} {
  error "the floorplan holds no spare group counts"
}
set always_on_box [list [$core xMin] [$fence yMax] [$core xMax] [$core yMax]]
set region_box [list [$core xMin] [$core yMin] [$core xMax] [$fence yMax]]
set always_on_points [domain_array $always_on_box [$groups_always_on getValue]]
set region_points [domain_array $region_box [$groups_region getValue]]

set spares {}
set held {}
set held_nets {}
lassign [domain_nets 0] clock reset
set number 0
foreach point $always_on_points {
  lappend spares {*}[add_group spare_[incr number] {*}$point $clock $reset]
}
lassign [domain_nets 1] clock reset
set number 0
foreach point $region_points {
  lappend spares {*}[add_group [format {u_it\/spare_%d} [incr number]] {*}$point $clock $reset]
}

# hclk spare flop beside the register file
# It stands at the free row place nearest the middle of the register file's hclk flops, with its
# data input on a tie of its own, its reset on hresetn and its clock on hclk.
set hclk_net [$block findNet hclk]
set sum_x 0
set sum_y 0
set count 0
foreach iterm [$hclk_net getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [string match u_regs/* [hier_name $inst]]} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
if {$count == 0} {
  error "no register file flop on hclk"
}
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set tie_master [$db findMaster sg13g2_tielo]
set pair_width [expr {[$flop_master getWidth] + [$tie_master getWidth]}]
lassign [snap [expr {$sum_x / $count}] [expr {$sum_y / $count}]] centre_x centre_y
set best {}
foreach span $row_spans {
  lassign $span row_x0 row_y row_x1 orient
  if {$row_y < [$fence yMax] || $row_x1 - $row_x0 < $pair_width} {
    continue
  }
  set x [expr {min(max($centre_x, $row_x0), $row_x1 - $pair_width)}]
  set x [lindex [snap $x $row_y] 0]
  set box [list $x $row_y [expr {$x + $pair_width}] [expr {$row_y + [dbu $row_height]}]]
  set free 1
  foreach obstacle [concat $obstacles $keepouts] {
    if {[overlaps $box $obstacle]} {
      set free 0
      break
    }
  }
  set distance [expr {abs($x - $centre_x) + abs($row_y - $centre_y)}]
  if {$free && [row_at $x $row_y [expr {$x + $pair_width}]] ne {} && ($best eq {} || $distance < [lindex $best 0])} {
    set best [list $distance $x $row_y $orient]
  }
}
if {$best eq {}} {
  error "no free place for the hclk spare flop"
}
lassign $best distance x y orient
set hclk_flop [place_spare spare_hclk_flop sg13g2_sdfrbpq_1 $x $y $orient]
set hclk_tie [place_spare spare_hclk_tie sg13g2_tielo [expr {$x + [$flop_master getWidth]}] $y $orient]
set hclk_tie_net [odb::dbNet_create $block spare_hclk_tie_net]
[$hclk_tie findITerm L_LO] connect $hclk_tie_net
[$hclk_flop findITerm D] connect $hclk_tie_net
[$hclk_flop findITerm CLK] connect $hclk_net
[$hclk_flop findITerm RESET_B] connect [$block findNet hresetn]
lappend held $hclk_tie
lappend held_nets $hclk_tie_net
lappend spares $hclk_flop $hclk_tie
set hclk_spare_at [list [um $x] [um $y] [um $distance]]

# spare clamps of the clamp's kind, spread along the clamp band, with a tie of their own
set clamp_y [lindex [snap 0 [expr {([$clamp_box yMin] + [$clamp_box yMax]) / 2}]] 1]
set clamp_span [lindex [row_at [$clamp_box xMin] $clamp_y [$clamp_box xMax]] 3]
set tie_x [lindex [snap [expr {[$clamp_box xMin] + [dbu 5.0]}] $clamp_y] 0]
set tie [place_spare {u_iso\/spare_clamp_tie} sg13g2_tielo $tie_x $clamp_y $clamp_span]
set tie_net [odb::dbNet_create $block {u_iso\/spare_clamp_tie_net}]
[$tie findITerm L_LO] connect $tie_net
lappend held $tie
$clamp_region addInst $tie
lappend spares $tie
for {set clamp 0} {$clamp < $spare_clamps} {incr clamp} {
  set x [expr {[$clamp_box xMin] + ($clamp + 1) * [$clamp_box dx] / ($spare_clamps + 1)}]
  lassign [snap $x $clamp_y] x y
  set inst [place_spare [format {u_iso\/spare_clamp_%d} $clamp] sg13g2_and2_1 $x $y $clamp_span]
  [$inst findITerm A] connect $tie_net
  [$inst findITerm B] connect $tie_net
  lappend held $inst
  $clamp_region addInst $inst
  lappend spares $inst
}
lappend held_nets $tie_net

# the region's groups join the fence and its supply before the gates and ties are held
global_connect
puts "region members after the spares: [join_region]"
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# figures
# domain cell area as placed, spares left out
set cell_area [dict create 0 0.0 1 0.0]
set spare_area [dict create 0 0.0 1 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set inside [in_region $inst]
  if {[regexp {(^|/)spare_} [hier_name $inst]]} {
    dict set spare_area $inside [expr {[dict get $spare_area $inside] + $area}]
  } else {
    dict set cell_area $inside [expr {[dict get $cell_area $inside] + $area}]
  }
}

# reach: the farthest point of any row segment from its domain's nearest group
proc reach {points in_region} {
  set worst 0.0
  set worst_at {0 0}
  set step [dbu 20.0]
  foreach span $::row_spans {
    lassign $span x0 y x1
    if {($y < [$::fence yMax]) != $in_region} {
      continue
    }
    for {set x $x0} {$x <= $x1} {incr x $step} {
      set nearest {}
      foreach point $points {
        set distance [expr {hypot($x - [lindex $point 0] - [dbu $::group_width] / 2, $y - [lindex $point 1])}]
        if {$nearest eq {} || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [list $x $y]
      }
    }
  }
  return [format "%9.0f  at (%.0f, %.0f)" [um $worst] [um [lindex $worst_at 0]] [um [lindex $worst_at 1]]]
}

set report [open $reports/spares.txt w]
puts $report [format "%-10s %6s %8s %12s %12s %7s %9s" domain groups planned "spare um2" "cells um2" "share" "reach um"]
foreach {name in_region points planned} [list always-on 0 $always_on_points [$groups_always_on getValue] \
    region 1 $region_points [$groups_region getValue]] {
  puts $report [format "%-10s %6d %8d %12.0f %12.0f %6.2f%% %s" $name [llength $points] $planned \
    [dict get $spare_area $in_region] [dict get $cell_area $in_region] \
    [expr {100 * [dict get $spare_area $in_region] / [dict get $cell_area $in_region]}] [reach $points $in_region]]
}
puts $report [format "group area um2 %.2f, width um %.2f, spare clamps %d" $group_area $group_width $spare_clamps]
puts $report [format "hclk spare flop at %.2f %.2f, %.1f um from the middle of the register file's hclk flops" {*}$hclk_spare_at]
puts $report [format "reach: farthest row point from its domain's nearest group, aimed at about %.0f um" $spare_reach]
foreach point $always_on_points {
  puts $report [format "always-on group %9.2f %9.2f" [um [lindex $point 0]] [um [lindex $point 1]]]
}
foreach point $region_points {
  puts $report [format "region group    %9.2f %9.2f" [um [lindex $point 0]] [um [lindex $point 1]]]
}
close $report
puts "spare cells: [llength $spares]"
