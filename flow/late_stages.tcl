set fast_corner fast_1p32V_m40C

# modes and corners as sign-off times them
# Each mode of the sign-off configuration is timed at the slow corner for setup and at both for
# hold, in scenes of its own, so that repair and reports see the shift paths from the scan inputs
# and the clamped paths of func_off too. Mode func keeps the scene names slow and fast.
set flow_modes {func func_off shift}
set flow_corners {slow fast}

proc scene_name {mode corner} {
  if {$mode eq "func"} {
    return $corner
  }
  return ${mode}_$corner
}

proc mode_sdc {mode} {
  return [file join [file dirname $::sdc_file] ${::design}_$mode.sdc]
}

# Liberty of both corners, SRAM views included, read as sign-off reads them
proc read_corner_libraries {} {
  global tech_lef cell_lef sram_lefs slow_corner fast_corner corner_files
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  set corner_files [dict create slow [corner_liberty $slow_corner] fast [corner_liberty $fast_corner]]
  dict for {corner files} $corner_files {
    foreach file $files {
      read_liberty $file
    }
  }
}

# every mode's constraints; behind the tree the clocks are propagated and the port budgets follow it
proc read_modes {} {
  foreach mode $::flow_modes {
    read_sdc -mode $mode [mode_sdc $mode]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# one scene for each mode and corner, on the parasitics read under the corner's name where given
proc define_flow_scenes {{with_spef 0}} {
  foreach mode $::flow_modes {
    foreach corner $::flow_corners {
      set spef {}
      if {$with_spef} {
        set spef [list -spef $corner]
      }
      define_scene [scene_name $mode $corner] -mode $mode -liberty [dict get $::corner_files $corner] {*}$spef
    }
  }
  set_mode func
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
# register clock pins behind the banks' own gates, traced down through tree buffers and inverters
proc gated_clock_pins {} {
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]] || [hier_name $inst] eq "u_seq/u_it_gate/u_icg"} {
      continue
    }
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$load getMaster] getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        } else {
          dict set pins "[regsub -all {\\} [hier_name $load] {}]/[[$iterm getMTerm] getName]" 1
        }
      }
    }
  }
  return $pins
}

proc clock_figures {corner} {
  set figures {}
  set gated [gated_clock_pins]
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
      } elseif {[dict exists $gated [regsub -all {\\} [get_full_name $pin] {}]]} {
        set kind gated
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
  foreach mode $::flow_modes {
    lassign [corner_slack [scene_name $mode slow] max] worst total failing
    puts $file [format "%-12s %-8s setup slow  wns %8.3f  tns %10.3f  failing %6d" $label $mode $worst $total $failing]
    lassign [corner_slack [scene_name $mode fast] min] worst total failing
    puts $file [format "%-12s %-8s hold  fast  wns %8.3f  tns %10.3f  failing %6d" $label $mode $worst $total $failing]
    lassign [corner_slack [scene_name $mode slow] min] worst total failing
    puts $file [format "%-12s %-8s hold  slow  wns %8.3f  tns %10.3f  failing %6d" $label $mode $worst $total $failing]
  }
}

# worst setup slack at the slow corner over the modes
proc setup_wns {} {
  set worst 1e30
  foreach mode $::flow_modes {
    set worst [expr {min($worst, [lindex [corner_slack [scene_name $mode slow] max] 0])}]
  }
  return $worst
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

# resistance and capacitance of each layer as the technology LEF states them
# The platform's setRC.tcl writes its estimate figures into the database's layers (vias at a
# tenth of the LEF's resistance, Metal2 at five times), and the extraction reads them there.
# Sign-off extracts from the LEF's figures, so the extraction here does too.
proc lef_layer_rc {lef} {
  set found {}
  set layer ""
  set file [open $lef]
  while {[gets $file line] >= 0} {
    regsub {#.*} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      continue
    }
    if {$layer eq ""} {
      continue
    }
    if {[regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set found $layer resistance $value
    } elseif {[regexp {^\s*CAPACITANCE\s+CPERSQDIST\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set found $layer capacitance $value
    } elseif {[regexp {^\s*EDGECAPACITANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set found $layer edge $value
    } elseif {[regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
      set layer ""
    }
  }
  close $file
  if {![dict size $found]} {
    error "no layer resistance found in $lef"
  }
  return $found
}

proc set_lef_layer_rc {} {
  set tech [ord::get_db_tech]
  dict for {name figures} [lef_layer_rc $::tech_lef] {
    set layer [$tech findLayer $name]
    foreach {key setter} {resistance setResistance capacitance setCapacitance edge setEdgeCapacitance} {
      if {[dict exists $figures $key]} {
        $layer $setter [dict get $figures $key]
      }
    }
  }
}

# The kit's rules hold one nominal model. The slow corner takes its capacitance 12% up and the
# fast corner 12% down, through the unit in the SPEF header. Each file is read under its
# corner's name, for the scenes that define_flow_scenes 1 then makes.
proc write_corner_spefs {stem} {
  set_lef_layer_rc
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
    read_spef -name $corner ${stem}_$corner.spef
  }
  file delete ${stem}_nominal.spef
}
