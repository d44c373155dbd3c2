set fast_corner fast_1p32V_m40C
set fast_sram_corner fast_1p32V_m55C

# slow corner for setup, fast corner for hold, SRAM views at both
proc read_corner_libraries {} {
  global tech_lef cell_lef sram_lefs pdk_ref sram_kinds slow_corner fast_corner fast_sram_corner
  define_corners slow fast
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_liberty -corner slow $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_${slow_corner}.lib
  read_liberty -corner fast $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_${fast_corner}.lib
  foreach kind $sram_kinds {
    read_liberty -corner slow $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_${kind}_c2_bm_bist_${slow_corner}.lib
    read_liberty -corner fast $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_${kind}_c2_bm_bist_${fast_sram_corner}.lib
  }
}

# worst slack, total negative slack and failing endpoints of one corner
proc corner_slack {corner delay} {
  set worst 1e30
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 1e29 -sort_by_slack] {
    set slack [get_property $path_end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

# late rising arrival at a clock pin, empty where no clock edge reaches it
proc pin_latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    return $arrival
  }
  return ""
}

# latency of the register and macro clock pins, by clock and by domain (always-on or region)
proc clock_figures {corner} {
  set figures {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set groups [dict create]
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
      set arrival [pin_latency $pin $corner]
      if {$arrival eq ""} {
        continue
      }
      set domain always_on
      if {[string match "$::region_prefix/*" [get_full_name $pin]]} {
        set domain region
      }
      set kind registers
      if {[string match */u_macro/* [get_full_name $pin]]} {
        set kind srams
      }
      dict lappend groups "$name $domain $kind" $arrival
    }
    dict for {key arrivals} $groups {
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      dict set figures $key [list [llength $arrivals] $low $mean $high [expr {$high - $low}]]
    }
  }
  return $figures
}

proc write_clock_figures {file corner} {
  puts $file [format "%-6s %-9s %-9s %6s %8s %8s %8s %8s" clock domain pins count min mean max spread]
  dict for {key values} [clock_figures $corner] {
    puts $file [format "%-6s %-9s %-9s %6d %8.3f %8.3f %8.3f %8.3f" {*}$key {*}$values]
  }
}

proc write_slack_figures {file label} {
  lassign [corner_slack slow max] worst total failing
  puts $file [format "%-12s setup slow  wns %8.3f  tns %10.3f  failing %6d" $label $worst $total $failing]
  lassign [corner_slack fast min] worst total failing
  puts $file [format "%-12s hold  fast  wns %8.3f  tns %10.3f  failing %6d" $label $worst $total $failing]
  lassign [corner_slack slow min] worst total failing
  puts $file [format "%-12s hold  slow  wns %8.3f  tns %10.3f  failing %6d" $label $worst $total $failing]
}

# Fillers inside the fence join it and VDD_IT, because the region rule of global_connect leaves
# them on VDD. Those in the row across the fence edge are removed, since that row shares its rail
# with the region and stays empty.
proc fence_fillers {prefix} {
  set block [ord::get_db_block]
  set region [$block findRegion $::region_name]
  set switched [$block findNet VDD_IT]
  set fence [lindex [$region getBoundaries] 0]
  set joined 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match ${prefix}* [$inst getName]] || [$inst getRegion] ne "NULL"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$fence xMin] || [$box xMin] >= [$fence xMax] || [$box yMin] >= [$fence yMax]} {
      continue
    }
    if {[$box yMax] > [$fence yMax]} {
      odb::dbInst_destroy $inst
      incr removed
      continue
    }
    $region addInst $inst
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne $switched} {
        $iterm disconnect
        $iterm connect $switched
      }
    }
    incr joined
  }
  return [list $joined $removed]
}

# The kit's rules hold one nominal model. The slow corner takes its capacitance 12% up and the
# fast corner 12% down, through the unit in the SPEF header.
proc write_corner_spefs {stem} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef ${stem}_nominal.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set input [open ${stem}_nominal.spef]
    set output [open ${stem}_$corner.spef w]
    set header 1
    while {[gets $input line] >= 0} {
      if {$header && [regexp {^\*C_UNIT\s+([0-9.]+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        set header 0
      }
      puts $output $line
    }
    close $input
    close $output
    read_spef -corner $corner ${stem}_$corner.spef
  }
  file delete ${stem}_nominal.spef
}
