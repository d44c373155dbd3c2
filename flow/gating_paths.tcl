source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late_stages.tcl
read_corner_libraries
if {[info exists ::env(GATING_DATABASE)]} {
  set database $::env(GATING_DATABASE)
} else {
  set database $results/6_final.odb
}
read_db $database
set ::clock_tree_built 1
read_modes
if {[info exists ::env(GATING_SPEF_STEM)]} {
  set spef_stem $::env(GATING_SPEF_STEM)
} else {
  set spef_stem $results/6_final
}
foreach corner $flow_corners {
  read_spef -name $corner ${spef_stem}_$corner.spef
}
define_flow_scenes 1

# enable pins of every clock gate, the region's gate and the banks' gates with their copies
set gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gate_pins [get_pins [get_full_name [sta::find_instance [$inst getName]]]/GATE]
  }
}

if {[info exists ::env(GATING_REPORT)]} {
  set report_file $::env(GATING_REPORT)
} else {
  set report_file $reports/gating.txt
}
set report [open $report_file w]
puts $report "clock-gating checks at [llength $gate_pins] gate enable pins, worst slack by mode and corner (ns)"
puts $report [format "%-9s %-5s %-6s %8s  %s" mode corner check slack endpoint]
set paths {}
foreach mode $flow_modes {
  foreach corner $flow_corners {
    foreach {delay check} {max setup min hold} {
      set ends [find_timing_paths -path_delay $delay -scenes [scene_name $mode $corner] -to $gate_pins \
                  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        puts $report [format "%-9s %-5s %-6s %8s  %s" $mode $corner $check - "no path"]
        continue
      }
      set path_end [lindex $ends 0]
      puts $report [format "%-9s %-5s %-6s %8.3f  %s" $mode $corner $check [get_property $path_end slack] \
        [get_full_name [get_property $path_end endpoint]]]
      lappend paths $mode $corner $delay
    }
  }
}
foreach {mode corner delay} $paths {
  puts $report "\nmode $mode, corner $corner, [expr {$delay eq "max" ? "setup" : "hold"}]\n"
  with_output_to_variable text {report_checks -path_delay $delay -scenes [scene_name $mode $corner] \
    -to $gate_pins -group_path_count 1 -format full_clock_expanded -digits 3}
  puts $report $text
}
close $report
