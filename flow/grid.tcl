source [file dirname [info script]]/settings.tcl
read_libraries
read_db $results/2_scan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
set switched [odb::dbNet_create $block VDD_IT]
$switched setSpecial
$switched setSigType POWER
puts "region members on VDD_IT: [join_region]"

# domains
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name IT -region $region_name -power VDD_IT -ground VSS

# always-on grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing [expr {$strap_spacing - $strap_width}] -nets {VDD VSS}
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $horizontal_strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing [expr {$strap_spacing - $horizontal_strap_width}] -nets {VDD VSS}
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# switched grid; its VSS straps line up with the always-on ones
define_pdn_grid -name region_grid -voltage_domains IT
add_pdn_stripe -grid region_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid region_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_offset + $strap_spacing}] -nets {VSS}
add_pdn_stripe -grid region_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_offset + 2 * $strap_spacing}] -spacing [expr {$strap_spacing - $strap_width}] \
  -nets {VDD_IT VDD_IT}
add_pdn_stripe -grid region_grid -layer TopMetal2 -width $horizontal_strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing [expr {$strap_spacing - $horizontal_strap_width}] -nets {VDD_IT VSS}
add_pdn_connect -grid region_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid region_grid -layers {TopMetal1 TopMetal2}

# upright macros
# their Metal4 stripes run horizontally, so each macro gets TopMetal1 straps placed from its own outline,
# where no change of core width can move them off. They are built with the domain grids so that the core
# straps stop at the halo, which may not be wider than the 1 um of rows cut around the macro.
define_pdn_grid -macro -name upright_macros -voltage_domains CORE -instances {^(?!u_it).*u_macro$} \
  -orient {R90 R270 MXR90 MYR90} -halo 1.0
add_pdn_stripe -grid upright_macros -layer TopMetal1 -width $strap_width -pitch $upright_strap_pitch \
  -offset $upright_strap_offset -spacing [expr {$strap_spacing - $strap_width}] -nets {VDD VSS}
add_pdn_connect -grid upright_macros -layers {Metal4 TopMetal1}
add_pdn_connect -grid upright_macros -layers {TopMetal1 TopMetal2}

# the domain grids stay untrimmed, so that their straps reach the macro rows along the boundary.
# The flat macro grids are built afterwards on top of them, because pdngen builds macro grids ahead
# of a region domain and would find no straps to join there.
pdngen -dont_add_pins -skip_trim
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name IT -region $region_name -power VDD_IT -ground VSS
define_pdn_grid -existing

# flat macros: Metal5 straps cross their vertical Metal4 supply stripes
define_pdn_grid -macro -name flat_macros -voltage_domains CORE -instances {^(?!u_it).*u_macro$} -orient {R0 MX R180 MY}
add_pdn_stripe -grid flat_macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid flat_macros -layers {Metal4 Metal5}
add_pdn_connect -grid flat_macros -layers {Metal5 TopMetal1}
define_pdn_grid -macro -name region_macros -voltage_domains IT -instances {^u_it.*u_macro$} -orient {R0 MX R180 MY}
add_pdn_stripe -grid region_macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid region_macros -layers {Metal4 Metal5}
add_pdn_connect -grid region_macros -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# strap remnants
# where a core strap stops at the halo of an upright macro, pdngen can leave the top rail's via stack
# under a TopMetal1 piece below the minimum width that joins nothing, so both go and the rail stays
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach net {VDD VSS VDD_IT} {
  set remnants {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_layer && min([$box getDX], [$box getDY]) < [$top_layer getWidth]} {
        lappend remnants [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach remnant $remnants {
    lassign $remnant x_min y_min x_max y_max
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] >= $y_min && [$box yMax] <= $y_max
            && ([$box isVia] || [[$box getTechLayer] getName] ne "Metal1")} {
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  puts "$net: [llength $remnants] strap remnants removed"
}

# TopMetal1 strap pieces of a net, keyed by their west edge
proc strap_pieces {net} {
  set block [ord::get_db_block]
  set pieces [dict create]
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
        dict lappend pieces [$box xMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $pieces
}

proc add_strap_piece {net x_min y_min x_max y_max} {
  set block [ord::get_db_block]
  set wire [lindex [[$block findNet $net] getSWires] 0]
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer TopMetal1] $x_min $y_min $x_max $y_max STRIPE
}

# VSS is one net in metal: join its straps across the region boundary
set boundary [[lindex [[$block findRegion $region_name] getBoundaries] 0] yMax]
dict for {x pieces} [strap_pieces VSS] {
  set below {}
  set above {}
  foreach piece $pieces {
    if {[lindex $piece 3] <= $boundary} {
      lappend below [lindex $piece 3]
    } elseif {[lindex $piece 1] >= $boundary} {
      lappend above [lindex $piece 1]
    }
  }
  if {[llength $below] && [llength $above]} {
    add_strap_piece VSS $x [tcl::mathfunc::max {*}$below] [lindex [lindex $pieces 0] 2] [tcl::mathfunc::min {*}$above]
  }
}

# supply taps
# the taps are the only supply pins. Chosen main straps (200 um or longer) run on to the die edge,
# and the south VDD taps carry always-on straps over the region, which has no wire at their place.
# Those carried pieces are drawn wider than a strap, because they alone join the south taps to the
# always-on grid and would otherwise leave those taps almost idle.
proc add_taps {net edge count} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set region_top [[lindex [[$block findRegion $::region_name] getBoundaries] 0] yMax]
  set candidates {}
  set shortest [expr {200 * [$block getDbUnitsPerMicron]}]
  dict for {x pieces} [strap_pieces $net] {
    set length 0
    foreach piece $pieces {
      incr length [expr {[lindex $piece 3] - [lindex $piece 1]}]
    }
    if {$length < $shortest} {
      continue
    }
    set low [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 1}]]
    set high [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 3}]]
    if {$edge eq "north" && $high > $region_top} {
      lappend candidates [list $x [lindex [lindex $pieces 0] 2] $high]
    } elseif {$edge eq "south"} {
      lappend candidates [list $x [lindex [lindex $pieces 0] 2] $low]
    }
  }
  if {[llength $candidates] < $count} {
    error "only [llength $candidates] $net straps can reach the $edge edge"
  }
  set depth [expr {10 * [$block getDbUnitsPerMicron]}]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  for {set tap 0} {$tap < $count} {incr tap} {
    set target [expr {[$die xMin] + ($tap + 1) * [$die dx] / ($count + 1)}]
    set best [lindex $candidates 0]
    foreach candidate $candidates {
      if {abs([lindex $candidate 0] - $target) < abs([lindex $best 0] - $target)} {
        set best $candidate
      }
    }
    lassign $best x_min x_max end
    if {$edge eq "south" && $end > $region_top} {
      set centre [expr {($x_min + $x_max) / 2}]
      set half [expr {round($::carried_strap_width * [$block getDbUnitsPerMicron] / 2)}]
      set x_min [expr {$centre - $half}]
      set x_max [expr {$centre + $half}]
    }
    set term [odb::dbBTerm_create [$block findNet $net] ${net}_${edge}_$tap]
    $term setSigType [[$block findNet $net] getSigType]
    $term setIoType INOUT
    set pin [odb::dbBPin_create $term]
    if {$edge eq "north"} {
      add_strap_piece $net $x_min $end $x_max [$die yMax]
      odb::dbBox_create $pin $layer $x_min [expr {[$die yMax] - $depth}] $x_max [$die yMax]
    } else {
      add_strap_piece $net $x_min [$die yMin] $x_max $end
      odb::dbBox_create $pin $layer $x_min [$die yMin] $x_max [expr {[$die yMin] + $depth}]
    }
    $pin setPlacementStatus FIRM
  }
}

add_taps VDD north 2
add_taps VSS north 2
add_taps VDD south 2
add_taps VSS south 2
add_taps VDD_IT south 4

foreach net {VDD VSS VDD_IT} {
  check_power_grid -net $net
}

write_db $results/3_grid.odb
