source [file dirname [info script]]/settings.tcl
read_libraries
read_db $results/3_grid.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use_cells
set_timing_derate -early [expr {1.0 - $timing_derate}]
set_timing_derate -late [expr {1.0 + $timing_derate}]

# the clamps stay the cells that the power intent names, so repair may not resize them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_iso/* [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] getName] eq "sg13g2_and2_1"} {
    $inst setDoNotTouch 1
  }
}

# port buffers
# buffer_ports leaves out inputs that the case analysis holds, so scan_mode gets its buffer by hand;
# scan_en gets its tree when the chains are stitched
buffer_ports -inputs -outputs
insert_buffer -net scan_mode -buffer_cell sg13g2_buf_2 -buffer_name scan_mode_port -net_name scan_mode_buffered

# timing repair removes buffers that no slack needs, so the port buffers are held
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
      [$pin getInst] setDoNotTouch 1
    }
  }
}

# global placement
global_placement -timing_driven -density $place_density
global_connect
puts "region members after global placement: [join_region]"

# spare groups stand in the placed design from here on, so the tree, the chains and the outline hold them
source [file dirname [info script]]/spares.tcl

# capture rows beside their macros
# A macro's read data arrive late in the cycle, so each capture flop is moved out from its output
# pin, past the macro's halo, and the buffers and inverter pairs that timing-driven placement
# strung on those nets are taken out. Detailed placement then legalizes the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set capture_buffers 0
set capture_moves {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![regexp {^[AB]_DOUT\[} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    set chain {}
    set inversions 0
    set flop NULL
    while {$flop eq "NULL"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set load [[lindex $loads 0] getInst]
      set master_name [[$load getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master_name -> kind]} {
        lappend chain $load
        if {$kind eq "inv"} {
          incr inversions
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            set net [$output getNet]
          }
        }
      } elseif {[[$load getMaster] isSequential]} {
        set flop $load
        set data [lindex $loads 0]
      } else {
        break
      }
    }
    # outputs that no reader uses at this component count have no capture flop
    if {$flop eq "NULL" && [llength $chain] == 0 && [llength $loads] == 0} {
      continue
    }
    if {$flop eq "NULL" || $inversions % 2} {
      error "no capture flop found behind [hier_name $macro]/[[$pin getMTerm] getName]"
    }
    if {[llength $chain]} {
      $data disconnect
      $data connect [$pin getNet]
      foreach inst $chain {
        set nets {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
        odb::dbInst_destroy $inst
        foreach chain_net $nets {
          odb::dbNet_destroy $chain_net
        }
      }
      incr capture_buffers [llength $chain]
    }
    lassign [$pin getAvgXY] found x y
    set halo [expr {round(($macro_well_halo + 1.0) * $dbu)}]
    set width [[$flop getMaster] getWidth]
    set height [[$flop getMaster] getHeight]
    set edges [list [list [expr {$y - [$box yMin]}] south] [list [expr {[$box yMax] - $y}] north] \
      [list [expr {$x - [$box xMin]}] west] [list [expr {[$box xMax] - $x}] east]]
    switch [lindex [lsort -integer -index 0 $edges] 0 1] {
      south { set x [expr {$x - $width / 2}]; set y [expr {[$box yMin] - $halo - $height}] }
      north { set x [expr {$x - $width / 2}]; set y [expr {[$box yMax] + $halo}] }
      west { set x [expr {[$box xMin] - $halo - $width}]; set y [expr {$y - $height / 2}] }
      east { set x [expr {[$box xMax] + $halo}]; set y [expr {$y - $height / 2}] }
    }
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    lappend capture_moves [hier_name $flop]
  }
}
puts "capture flops moved to their macro pins: [llength $capture_moves], buffers and inverters taken out: $capture_buffers"

# electrical repair
estimate_parasitics -placement
repair_design
global_connect
puts "region members after repair: [join_region]"

# detailed placement
# cells that legalization carries far, mostly across the fence edge, are listed for review
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before $inst [$inst getLocation]
}
detailed_placement
set report [open $reports/place_moves.txt w]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
dict for {inst location} $before {
  set moved [expr {(abs([lindex [$inst getLocation] 0] - [lindex $location 0]) + abs([lindex [$inst getLocation] 1] - [lindex $location 1])) / double($dbu)}]
  if {$moved > $far_move} {
    puts $report [format "%9.1f %s %s" $moved [$inst getName] [[$inst getMaster] getName]]
  }
}
close $report
optimize_mirroring
check_placement -verbose

# placed timing, mode func at the slow corner
estimate_parasitics -placement
set report [open $reports/place_timing.txt w]
puts $report [format "wns %.3f" [sta::worst_slack -max]]
puts $report [format "tns %.3f" [sta::total_negative_slack -max]]
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $worst_paths -sort_by_slack] {
  lappend worst [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
foreach path [lrange [lsort -real -index 0 $worst] 0 [expr {$worst_paths - 1}]] {
  puts $report [format "path %7.3f %s -> %s" {*}$path]
}
close $report
report_checks -path_delay max -group_path_count $worst_paths -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $reports/place_timing.txt
report_worst_slack -max
report_tns
report_design_area

write_db $results/4_place.odb
write_def $results/4_place.def
