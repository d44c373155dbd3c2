source [file dirname [info script]]/settings.tcl
read_libraries
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measured area
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set region_cell_area 0.0
set region_scan_growth 0.0
set region_macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set growth 0.0
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set growth [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
  }
  set inside [in_region $inst]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {$inside} {
      set region_macro_area [expr {$region_macro_area + $area}]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    set scan_growth [expr {$scan_growth + $growth}]
    if {$inside} {
      set region_cell_area [expr {$region_cell_area + $area}]
      set region_scan_growth [expr {$region_scan_growth + $growth}]
    }
  }
}

# spare groups
# each domain gets the groups that its share of the grown cell area buys, and the outline counts them
set group_area 0.0
foreach row $spare_rows {
  foreach {kind master_name} $row {
    set master [$db findMaster $master_name]
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set groups_region [expr {int(ceil($spare_share * ($region_cell_area + $region_scan_growth) * $growth_factor / $group_area))}]
set groups_always_on [expr {int(ceil($spare_share * ($cell_area - $region_cell_area + $scan_growth - $region_scan_growth) \
  * $growth_factor / $group_area))}]
set clamp_master [$db findMaster sg13g2_and2_1]
set tie_master [$db findMaster sg13g2_tielo]
set spare_clamp_area [expr {($spare_clamps * [$clamp_master getWidth] * [$clamp_master getHeight] \
  + [$tie_master getWidth] * [$tie_master getHeight]) / double($dbu * $dbu)}]
set region_spare_area [expr {$groups_region * $group_area}]
set spare_area [expr {($groups_always_on + $groups_region) * $group_area + $spare_clamp_area}]
odb::dbIntProperty_create $block spare_groups_always_on $groups_always_on
odb::dbIntProperty_create $block spare_groups_region $groups_region

# outline
foreach library [$db getLibs] {
  if {[$library findSite $site] ne "NULL"} {
    set site_master [$library findSite $site]
  }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set core_area [expr {(($cell_area + $scan_growth) * $growth_factor + $spare_area + $macro_area) / $utilization}]
set core_width [expr {$site_width * round(sqrt($core_area * $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
set margin_x [expr {$site_width * ceil($core_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($core_margin / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# routing tracks
# Metal1 to Metal5 get 0.48 um in x and 0.42 um in y, which fits the cells' pin grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1
make_tracks TopMetal2

# switched region along the south edge
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set region_height [expr {(($region_cell_area + $region_scan_growth) * $growth_factor + $region_spare_area \
  + $region_macro_area) / ($utilization * $core_width)}]
set region_height [expr {$row_height * ceil($region_height / $row_height)}]
set boundary [expr {$y0 + $region_height}]
set region [odb::dbRegion_create $block $region_name]
$region setRegionType EXCLUSIVE
# the fence ends 0.7 um past the row edge, because a domain that ends exactly
# on a row edge leaves the first always-on rail without vias (PDN-0178)
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round(($boundary + 0.7) * $dbu)}]

# macro footprints
proc footprint {path orient} {
  set master [[find_macro $path] getMaster]
  set width [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set height [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    return [list $height $width]
  }
  return [list $width $height]
}

proc put_macro {path orient x y} {
  global site_width row_height x0 y0 x1
  set width [lindex [footprint $path $orient] 0]
  set x [expr {$x0 + $site_width * ceil(($x - $x0) / $site_width - 1e-6)}]
  if {$x + $width > $x1} {
    set x [expr {$x - $site_width * ceil(($x + $width - $x1) / $site_width - 1e-6)}]
  }
  set y [expr {$y0 + $row_height * floor(($y - $y0) / $row_height + 1e-6)}]
  place_macro -macro_name [[find_macro $path] getName] -location [list $x $y] -orientation $orient -exact
  [find_macro $path] setPlacementStatus FIRM
  return [expr {$x + $width}]
}

# region macros
# detin and smspec stand on the south edge facing north, and fwdmet, smean and llr
# hang under the boundary facing south
set east [put_macro u_it/u_det/u_detin MX $x0 $y0]
put_macro u_it/u_ic/u_smspec MX [expr {$east + $channel}] $y0
set row_top [expr {$boundary - $domain_gap_rows * $row_height - [lindex [footprint u_it/u_det/u_fwdmet R0] 1]}]
set east [put_macro u_it/u_det/u_fwdmet R0 $x0 $row_top]
set east [put_macro u_it/u_det/u_smean R0 [expr {$east + $channel}] $row_top]
set region_row_east [put_macro u_it/u_det/u_llr R0 [expr {$east + $channel}] $row_top]

# input buffers upright in the north-west corner facing east
lassign [footprint u_in/u_in0 R90] upright_width upright_height
put_macro u_in/u_in0 R90 $x0 [expr {$y1 - $upright_height}]
set in1_y [expr {[[[find_macro u_in/u_in0] getBBox] yMin] / double($dbu) - $upright_height}]
put_macro u_in/u_in1 R90 $x0 $in1_y

# chest and weights along the always-on side of the boundary facing north
# they start at the west edge unless the input buffers reach down to their row
set chest_height [lindex [footprint u_est/u_chest MX] 1]
set chest_x $x0
if {$in1_y < $boundary + $chest_height + $channel} {
  set chest_x [expr {$x0 + $upright_width + $channel}]
}
set east [put_macro u_est/u_chest MX $chest_x $boundary]
# they stand a well gap apart, not abutted, because the DRC deck sees each macro's wells as a net of its own
set boundary_row_east [put_macro u_est/u_weights MX [expr {$east + $macro_well_gap}] $boundary]

# delay lines on the north edge facing south, east of the AHB window
set north_y [expr {$y1 - [lindex [footprint u_fft/u_fftdl0 R0] 1]}]
set east [put_macro u_fft/u_fftdl0 R0 [expr {$x0 + $upright_width + $ahb_window}] $north_y]
put_macro u_fft/u_fftdl1 R0 [expr {$east + $channel}] $north_y

# received spectrum upright in the north-east corner facing west
put_macro u_eq/u_rxspec R270 [expr {$x1 - $upright_width}] [expr {$y1 - $upright_height}]

cut_rows -halo_width_x $macro_well_halo -halo_width_y $macro_well_halo -row_min_width 10.0

# soft blockages keep the placer out of channels between macros
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set channel_dbu [expr {round($channel * $dbu)}]
foreach first $macro_boxes {
  foreach second $macro_boxes {
    set gap_x [expr {[$second xMin] - [$first xMax]}]
    set gap_y [expr {[$second yMin] - [$first yMax]}]
    set overlap_x [expr {min([$first xMax], [$second xMax]) - max([$first xMin], [$second xMin])}]
    set overlap_y [expr {min([$first yMax], [$second yMax]) - max([$first yMin], [$second yMin])}]
    if {$gap_x > 0 && $gap_x < 2 * $channel_dbu && $overlap_y > 0} {
      set blockage [odb::dbBlockage_create $block [$first xMax] [expr {max([$first yMin], [$second yMin])}] \
        [$second xMin] [expr {min([$first yMax], [$second yMax])}]]
      $blockage setSoft
    }
    if {$gap_y > 0 && $gap_y < 2 * $channel_dbu && $overlap_x > 0} {
      set blockage [odb::dbBlockage_create $block [expr {max([$first xMin], [$second xMin])}] [$first yMax] \
        [expr {min([$first xMax], [$second xMax])}] [$second yMin]]
      $blockage setSoft
    }
  }
}

# a hard halo along each pin edge keeps the pins reachable
set halo [expr {round($pin_edge_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin] }
    MX { odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}] }
    R90 { odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax] }
    R270 { odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax] }
  }
}

# the clamps stay on the always-on side of the gateway, next to the crossing registers
set gateway_west [expr {max($region_row_east, $boundary_row_east) + $channel}]
set clamps [odb::dbRegion_create $block gateway_clamps]
$clamps setRegionType INCLUSIVE
odb::dbBox_create $clamps [expr {round($gateway_west * $dbu)}] [expr {round(($boundary + $row_height) * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round(($boundary + $row_height + $clamp_band) * $dbu)}]
foreach inst [$block getInsts] {
  if {[string match u_iso/* [hier_name $inst]]} {
    $clamps addInst $inst
  }
}

# pins
# Every pin keeps the edge, order and position along the edge that it has in release 1.3's
# abstract, so that the chip's routes to the block stay as they are; only the north and east
# edges move out with the larger outline.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set placed_pins {}
set positions [open [file join [file dirname [info script]] pin_positions.tsv]]
while {[gets $positions line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign [split $line \t] name edge layer along size_along size_across
  switch $edge {
    west { set location [list [expr {$size_across / 2}] $along]; set size [list $size_across $size_along] }
    east { set location [list [expr {$die_width - $size_across / 2}] $along]; set size [list $size_across $size_along] }
    south { set location [list $along [expr {$size_across / 2}]]; set size [list $size_along $size_across] }
    north { set location [list $along [expr {$die_height - $size_across / 2}]]; set size [list $size_along $size_across] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  lappend placed_pins $name
}
close $positions
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "pin [$bterm getName] has no position in pin_positions.tsv"
  }
}

# figures
set gateway [expr {$x1 - max($region_row_east, $boundary_row_east)}]
set report [open $reports/floorplan.txt w]
puts $report [format "netlist cell area um2         %12.0f" $cell_area]
puts $report [format "scan growth um2               %12.0f" $scan_growth]
puts $report [format "macro area um2                %12.0f" $macro_area]
puts $report [format "region cell area um2          %12.0f" $region_cell_area]
puts $report [format "region scan growth um2        %12.0f" $region_scan_growth]
puts $report [format "region macro area um2         %12.0f" $region_macro_area]
puts $report [format "growth factor                 %12.2f" $growth_factor]
puts $report [format "spare groups always-on        %12d" $groups_always_on]
puts $report [format "spare groups region           %12d" $groups_region]
puts $report [format "spare area um2                %12.0f" $spare_area]
puts $report [format "core width um                 %12.2f" $core_width]
puts $report [format "core height um                %12.2f" $core_height]
puts $report [format "core area um2                 %12.0f" [expr {$core_width * $core_height}]]
puts $report [format "die width um                  %12.2f" $die_width]
puts $report [format "die height um                 %12.2f" $die_height]
puts $report [format "region height um              %12.2f" $region_height]
puts $report [format "gateway width um              %12.2f" $gateway]
puts $report [format "utilization at netlist pct    %12.1f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "macro %-28s %-5s %9.2f %9.2f %9.2f %9.2f" [hier_name $inst] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $report
if {$gateway < $gateway_min} {
  puts "WARNING: gateway is [format %.1f $gateway] um, below $gateway_min um"
}

write_db $results/1_floorplan.odb
