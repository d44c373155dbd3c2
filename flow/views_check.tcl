set directory $::env(CHECK_DIR)
set design $::env(CHECK_DESIGN)
set state $::env(CHECK_STATE)
set corners $::env(CHECK_CORNERS)
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# abstract
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $directory/$design.lef
set master [[ord::get_db] findMaster $design]
set width [$master getWidth]
set height [$master getHeight]
set counts [dict create SIGNAL 0 POWER 0 GROUND 0 CLOCK 0]
foreach mterm [$master getMTerms] {
  set use [$mterm getSigType]
  dict incr counts $use
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
        fail "lef pin [$mterm getName] off the outline"
      }
    }
  }
}
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $obstructed} {
    lappend obstructed $layer
  }
}
puts "lef $design [expr {$width / 1000.0}] by [expr {$height / 1000.0}] um, pins $counts, obstructions on [lsort $obstructed]"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {$layer ni $obstructed} {
    fail "lef no obstruction on $layer"
  }
}
if {[dict get $counts POWER] != 8 || [dict get $counts GROUND] != 4} {
  fail "lef expected 8 power and 4 ground taps"
}

# timing models, one library per corner
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $directory/${design}_${state}_${corner}.lib
}
set netlist $directory/logs/check_$state.v
set file [open $netlist w]
puts $file "module views_check (clk, s_axis_tdata, m_axis_tdata);"
puts $file "  input clk;"
puts $file "  input \[23:0\] s_axis_tdata;"
puts $file "  output \[15:0\] m_axis_tdata;"
puts $file "  $design u_block (.clk(clk), .s_axis_tdata(s_axis_tdata), .m_axis_tdata(m_axis_tdata));"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design views_check

# clock propagated through the model's own tree, a fixed input slew and the load of the port budgets
create_clock -name clk -period 7.5 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 0.1 [all_inputs]
set_load 0.010 [all_outputs]
set_input_delay 0 -clock clk [get_ports {s_axis_tdata[*]}]
set_output_delay 0 -clock clk [get_ports {m_axis_tdata[*]}]

# arrival at the output port and the margin of the input check, in ns
proc path_figure {figure corner delay args} {
  set path_end [lindex [find_timing_paths -path_delay $delay -corner $corner {*}$args] 0]
  if {$path_end eq ""} {
    return ""
  }
  return [expr {[$path_end $figure] * 1e9}]
}

set late_output {}
foreach corner $corners {
  set output_late [path_figure data_arrival_time $corner max -to [get_ports {m_axis_tdata[0]}]]
  set output_early [path_figure data_arrival_time $corner min -to [get_ports {m_axis_tdata[0]}]]
  set setup [path_figure margin $corner max -from [get_ports {s_axis_tdata[0]}]]
  set hold [path_figure margin $corner min -from [get_ports {s_axis_tdata[0]}]]
  if {"" in [list $output_late $output_early $setup $hold]} {
    fail "$state $corner missing arc"
    continue
  }
  puts [format "corner %-16s state %-8s clk to m_axis_tdata\[0\] late %6.3f early %6.3f ns, s_axis_tdata\[0\] setup %6.3f hold %6.3f ns" \
    $corner $state $output_late $output_early $setup $hold]
  lappend late_output $output_late
}

# corners are given from slow to fast, so a fast view that took slow arcs fails here
foreach earlier [lrange $late_output 0 end-1] later [lrange $late_output 1 end] {
  if {$later >= $earlier} {
    fail "$state clock to output does not fall from corner to corner: $late_output"
  }
}

if {$failures} {
  puts "FAIL $state views, $failures failures"
  exit 1
}
puts "PASS $state views"
