source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late_stages.tcl
read_corner_libraries
read_db $results/5_3_route.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set started [clock seconds]
set report [open $reports/finish.txt w]

# supplies of every cell, the region's on VDD_IT
global_connect
puts $report "region members [join_region]"
puts $report "fillers joined and removed at the fence [fence_fillers FILLER_]"
set switched [$block findNet VDD_IT]
set region [$block findRegion $region_name]
set wrong_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "POWER"} {
      continue
    }
    if {[$iterm getNet] eq "NULL" || (([$iterm getNet] eq $switched) != ([$inst getRegion] eq $region))} {
      incr wrong_supply
    }
  }
}
puts $report "cells on the wrong supply $wrong_supply"
set fence [lindex [$region getBoundaries] 0]
set across 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] < [$fence yMax] && [$box yMax] > [$fence yMax] && ![[$inst getMaster] isBlock]} {
    incr across
  }
}
puts $report "cells across the fence edge $across"

# final views
# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/6_final.v

write_corner_spefs $results/6_final
define_flow_scenes 1

write_slack_figures $report routed
puts $report "\nclock arrival after routing, slow corner (ns)"
write_clock_figures $report slow
puts $report "\nclock arrival after routing, fast corner (ns)"
write_clock_figures $report fast

# clock arrival at both ends of the gateway buses
set clock_pins [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
set region_capture_pins {}
foreach pin [all_registers -data_pins -edge_triggered] {
  if {[regexp {^u_it/[a-z0-9_]+_q(\[[0-9]+\])?\$} [get_full_name [$pin instance]]]} {
    lappend region_capture_pins $pin
  }
}
set clamp_outputs [get_pins u_iso/*/X]
set clamp_inputs [get_pins u_iso/*/A]
set ends [dict create]
foreach {side pins} [list "always-on launch" [get_fanin -to $region_capture_pins -startpoints_only -flat] \
                         "region capture" $region_capture_pins \
                         "region launch" [get_fanin -to $clamp_inputs -startpoints_only -flat] \
                         "always-on capture" [get_fanout -from $clamp_outputs -endpoints_only -flat]] {
  foreach pin $pins {
    set cell [get_full_name [$pin instance]]
    if {[dict exists $clock_pins $cell]} {
      dict set ends $side $cell [dict get $clock_pins $cell]
    }
  }
}
puts $report "\nclock arrival at the gateway registers (ns)"
puts $report [format "%-18s %6s %6s %8s %8s %8s" registers count corner min mean max]
dict for {side cells} $ends {
  foreach corner {slow fast} {
    set arrivals {}
    dict for {cell pin} $cells {
      set arrival [pin_latency $pin $corner]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    puts $report [format "%-18s %6d %6s %8.3f %8.3f %8.3f" $side [llength $arrivals] $corner \
      [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::max {*}$arrivals]]
  }
}
puts $report "\nrun time [expr {[clock seconds] - $started}] s"
close $report
# worst paths of every mode, setup at the slow corner and hold at the fast one
foreach {delay corner file} {max slow finish_setup.txt min fast finish_hold.txt} {
  set output [open $reports/$file w]
  foreach mode $flow_modes {
    puts $output "mode $mode, corner $corner\n"
    with_output_to_variable text {report_checks -path_delay $delay -scenes [scene_name $mode $corner] \
      -group_path_count 5 -format full_clock_expanded -digits 3}
    puts $output $text
  }
  close $output
}
report_clock_skew
