set design nopal_fde

# kit
# the layout is read with the flow platform's views of the kit, as sign-off reads it,
# because the kit's own technology LEF names via rules that the platform's lacks
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_kinds {1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32}
set sram_lefs {}
foreach kind $sram_kinds {
  set name RM_IHPSG13_${kind}_c2_bm_bist.lef
  if {[file exists $platform_dir/lef/$name]} {
    lappend sram_lefs $platform_dir/lef/$name
  } else {
    lappend sram_lefs $pdk_ref/sg13g2_sram/lef/$name
  }
}
set slow_corner slow_1p08V_125C
set site CoreSite

# design inputs and outputs
foreach {name variable} {netlist NETLIST sdc_file SDC_FILE results RESULTS_DIR reports REPORTS_DIR} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}

# floorplan
set utilization 0.52
set aspect_ratio 1.3
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
# at 6.667 ns placement grew the scanned cells by 3.3% and the finished layout by 8.7% (route-18),
# and 1.06 puts both inside the utilization range with the same margin
set growth_factor 1.06
set placed_utilization_range_low 0.51
set placed_utilization_range_high 0.53
set core_margin 20.0
set region_name it_region
set region_prefix u_it
set channel 40.0
set ahb_window 200.0
set east_window 260.0
set gateway_min 400.0
set clamp_band 150.0
set pin_edge_halo 6.0
# wells near a macro edge: the kit's DRC deck sees a macro's wells as a net of their own and
# asks 3.2 um between nBuLay regions of different nets (NBL.c), so rows stop short of every
# macro and the macros of the two supplies stand two rows apart at the region boundary
set macro_well_halo 4.0
set domain_gap_rows 2
# side by side, macros without pins on the facing edges keep 3.2 um and stay under a row apart
set macro_well_gap 3.36

# spare cells
# groups take a share of each domain's cell area, and every row should have one within the reach
set spare_share 0.013
set spare_reach 200.0
set spare_rows {
  {inv_a sg13g2_inv_2 inv_b sg13g2_inv_2 nand sg13g2_nand2_1 nor sg13g2_nor2_1 aoi sg13g2_a21oi_1
   oai sg13g2_o21ai_1 xor sg13g2_xor2_1 buf sg13g2_buf_2 tie_a sg13g2_tielo tie_b sg13g2_tielo}
  {flop sg13g2_sdfrbpq_1 mux sg13g2_mux2_1 diode_a sg13g2_antennanp diode_b sg13g2_antennanp tie_c sg13g2_tielo}
}
# each tie drives at most eight inputs, the Liberty fanout limit
set spare_ties {
  tie_a {inv_a/A inv_b/A nand/A nand/B nor/A nor/B xor/A xor/B}
  tie_b {aoi/A1 aoi/A2 aoi/B1 oai/A1 oai/A2 oai/B1 buf/A}
  tie_c {mux/A0 mux/A1 mux/S flop/D}
}
set spare_clamps 4

# power grid
set rail_width 0.44
set strap_width 8.0
set horizontal_strap_width 14.0
set strap_pitch 80.0
set strap_offset 20.0
set strap_spacing 20.0
set carried_strap_width 24.0
set macro_strap_width 2.0
set macro_strap_pitch 15.0
set upright_strap_pitch 40.0
set upright_strap_offset 12.0

# placement
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set place_density 0.60
set timing_derate 0.05
set worst_paths 5
set far_move 50.0

# routing
# repair after detailed routing takes every net above 85% of the antenna limit
set antenna_margin 15

# Liberty of one corner, chosen as sign-off chooses it: the flow platform's copy where it has one,
# else the kit's. The two differ in about a sixth of the standard cells' tables, so a flow on the
# kit's copies reported hold up to 25 ps away from sign-off's.
proc kit_liberty {folder name} {
  if {[file exists $::platform_dir/lib/$name]} {
    return $::platform_dir/lib/$name
  }
  return $::pdk_ref/$folder/lib/$name
}

proc corner_liberty {corner} {
  set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
  set files [list [kit_liberty sg13g2_stdcell sg13g2_stdcell_${corner}.lib]]
  foreach kind $::sram_kinds {
    lappend files [kit_liberty sg13g2_sram RM_IHPSG13_${kind}_c2_bm_bist_${sram_corner}.lib]
  }
  return $files
}

proc read_libraries {} {
  global tech_lef cell_lef sram_lefs slow_corner
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  foreach file [corner_liberty $slow_corner] {
    read_liberty $file
  }
}

# flattened names may join their levels with a dot or an escaped slash
proc hier_name {inst} {
  regsub -all {\\?[./]} [$inst getName] / name
  return $name
}

proc in_region {inst} {
  return [string match "$::region_prefix/*" [hier_name $inst]]
}

proc find_macro {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [hier_name $inst] eq "$path/u_macro"} {
      return $inst
    }
  }
  error "no macro $path/u_macro in the netlist"
}

proc serves_region {inst fence} {
  set region_driver 0
  set region_loads 0
  set other_loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      set inside [expr {[$neighbour getRegion] eq $fence}]
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        set region_driver $inside
      } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
        if {$inside} {
          incr region_loads
        } else {
          incr other_loads
        }
      }
    }
    if {[$iterm isOutputSignal] && [llength [$net getBTerms]] > 0} {
      incr other_loads
    }
  }
  set box [lindex [$fence getBoundaries] 0]
  lassign [$inst getLocation] x y
  set placed_inside [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
  return [expr {$region_driver || ($region_loads > 0 && $other_loads == 0 && $placed_inside)}]
}

# region membership and supply, repeated after every step that adds cells
# cells added by repair carry no unit name: one driven from the region joins it, and one that
# drives region cells only joins it if it was placed inside, else it stays always-on
proc join_region {} {
  set block [ord::get_db_block]
  set region [$block findRegion $::region_name]
  set switched [$block findNet VDD_IT]
  set added {}
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL"} {
      continue
    }
    if {[in_region $inst]} {
      $region addInst $inst
    } elseif {![regexp {^u_[^/]+/} [hier_name $inst]] && [llength [$inst getITerms]] <= 4} {
      lappend added $inst
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    set rest {}
    foreach inst $added {
      if {[serves_region $inst $region]} {
        $region addInst $inst
        set changed 1
      } else {
        lappend rest $inst
      }
    }
    set added $rest
  }
  set members 0
  foreach inst [$region getRegionInsts] {
    incr members
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne $switched} {
        $iterm disconnect
        $iterm connect $switched
      }
    }
  }
  return $members
}
