source [file dirname [info script]]/settings.tcl

set state $::env(CHECK_STATE)
set figures_dir $::env(CHECK_FIGURES)
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc finish {label} {
  global failures
  if {$failures} {
    puts "FAIL $label, $failures failures"
    exit 1
  }
  puts "PASS $label"
  exit 0
}

# Port timing of the instance or design in the current session, in ns.
# Inputs give the setup and hold requirement at the port against the capturing clock edge at the
# clock port, outputs the late and early arrival after the launching edge. Paths under a
# set_max_delay or set_min_delay and paths between two clocks are listed as exceptions, since a
# timing model cannot carry them. Setup assumes a single-cycle path, which holds for both sides of
# the comparison alike.
proc port_figures {inputs outputs args} {
  set figures {}
  set queries {}
  foreach port $inputs {
    lappend queries $port setup max $port hold min
  }
  foreach port $outputs {
    lappend queries $port late max $port early min
  }
  foreach {port kind delay} $queries {
    set direction [expr {$kind in {setup hold} ? "-from" : "-to"}]
    set ends [find_timing_paths $direction [get_ports $port] -path_delay $delay -group_path_count 1 {*}$args]
    set worst ""
    set exception 0
    foreach path_end $ends {
      if {[$path_end is_path_delay]} {
        set exception 1
        continue
      }
      set launch [get_property $path_end startpoint_clock]
      set capture [get_property $path_end endpoint_clock]
      if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} {
        set exception 1
        continue
      }
      if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
        set worst $path_end
      }
    }
    if {$worst eq ""} {
      lappend figures [list [expr {$exception ? "exception" : "untimed"}] $kind $port]
      continue
    }
    set clock [get_name [get_property $worst endpoint_clock]]
    set slack [get_property $worst slack]
    set arrival [get_property [lindex [get_property $worst points] 0] arrival]
    switch $kind {
      setup {
        set value [expr {[get_property [get_clocks $clock] period] - $arrival - $slack}]
      }
      hold {
        set value [expr {$arrival - $slack}]
      }
      default {
        set value [expr {[$worst data_arrival_time] * 1e9}]
      }
    }
    lappend figures [list figure $kind $port $clock [format %.4f $value]]
  }
  return $figures
}

proc read_figures {file} {
  set channel [open $file]
  set records [split [string trim [read $channel]] \n]
  close $channel
  return $records
}

# commands of an SDC file, joined where one runs over several lines
proc sdc_commands {file} {
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  return [lsearch -all -inline -not -regexp [split $text \n] {^\s*(#|$)}]
}

if {[info exists ::env(CHECK_NETLIST)]} {
  # block timed flat on the final netlist, its parasitics and the mode's constraints
  set corner $::env(CHECK_CORNER)
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  foreach file [corner_liberty $corner] {
    read_liberty $file
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $design
  read_spef $::env(CHECK_SPEF)
  read_sdc $::env(CHECK_SDC)

  # Every driven net must carry parasitics, else the SPEF of another netlist could pass. The unused
  # SRAM data outputs and a few unloaded clamps have no wire, so drivers without loads are let pass.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set section ""
  set unloaded 0
  set sections 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partially]} {
      set section [expr {$partially eq "" ? "unannotated" : "partially annotated"}]
      incr sections
    } elseif {$section ne "" && [string trim $line] ne ""} {
      set name [string trim $line]
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$section eq "unannotated" && ($net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                                        && ![llength [get_ports -quiet -of_objects $net]])} {
        incr unloaded
      } else {
        fail "$state $corner $section driver $name"
      }
    }
  }
  if {$sections != 2} {
    fail "$state $corner parasitic annotation report not understood"
  }

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set records {}
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    lappend records [list port input $name]
    if {$name ni $clock_ports} {
      lappend inputs $name
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    lappend records [list port output [get_full_name $port]]
    lappend outputs [get_full_name $port]
  }
  set records [concat $records [port_figures $inputs $outputs]]

  # domain elements of the power intent must exist in the netlist
  if {[info exists ::env(CHECK_UPF)]} {
    set channel [open $::env(CHECK_UPF)]
    set upf [read $channel]
    close $channel
    foreach {-> elements} [regexp -all -inline -- {-elements\s+\{([^\}]*)\}} $upf] {
      foreach element $elements {
        set members 0
        foreach cell [get_cells *] {
          if {[string match "$element/*" [string map {\\ ""} [get_full_name $cell]]]} {
            incr members
          }
        }
        puts "upf element $element, $members cells"
        if {!$members} {
          fail "upf element $element has no cells in the netlist"
        }
      }
    }
  }

  set file [open $::env(CHECK_FIGURES_OUT) w]
  puts $file [join $records \n]
  close $file
  set counts [dict create figure 0 exception 0 untimed 0]
  foreach record $records {
    dict incr counts [lindex $record 0]
  }
  puts "flat $state $corner: [llength $inputs] inputs, [llength $outputs] outputs, [dict get $counts figure] figures,\
    [dict get $counts exception] exceptions, [dict get $counts untimed] untimed, $unloaded drivers without load or parasitics"
  finish "$state $corner flat timing"
}

# abstract
set corners $::env(CHECK_CORNERS)
set flat_records [read_figures $figures_dir/flat_${state}_[lindex $corners 0].txt]
set netlist_ports [dict create]
foreach record $flat_records {
  if {[lindex $record 0] eq "port"} {
    dict set netlist_ports [lindex $record 2] [lindex $record 1]
  }
}

read_lef $tech_lef
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $design]
set width [$master getWidth]
set height [$master getHeight]
set counts [dict create SIGNAL 0 POWER 0 GROUND 0 CLOCK 0]
set lef_ports [dict create]
foreach mterm [$master getMTerms] {
  set use [$mterm getSigType]
  dict incr counts $use
  if {$use in {SIGNAL CLOCK}} {
    dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
  }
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
dict for {port direction} $netlist_ports {
  if {![dict exists $lef_ports $port]} {
    fail "lef lacks port $port of the netlist"
  } elseif {[dict get $lef_ports $port] ne $direction} {
    fail "lef port $port is [dict get $lef_ports $port], the netlist's is $direction"
  }
}
dict for {port direction} $lef_ports {
  if {![dict exists $netlist_ports $port]} {
    fail "lef port $port is not in the netlist"
  }
}

# power intent
# the state must be one of the UPF's power states, with VDD_IT off exactly in func_off
set channel [open $::env(CHECK_UPF)]
set upf [read $channel]
close $channel
set supply_ports {}
foreach {-> port} [regexp -all -inline -line -- {^create_supply_port\s+(\S+)} $upf] {
  lappend supply_ports $port
}
set state_pattern [format {^add_pst_state\s+%s\s+.*-state\s+\{([^\}]*)\}} $state]
if {![regexp -line -- {^create_pst\s+\S+\s+-supplies\s+\{([^\}]*)\}} $upf -> pst_supplies]} {
  fail "upf has no power state table"
} elseif {![regexp -line -- $state_pattern $upf -> supplies]} {
  fail "upf has no power state $state"
} else {
  set switched [lindex $supplies [lsearch -exact $pst_supplies VDD_IT]]
  puts "upf state $state, [join [lmap supply $pst_supplies value $supplies {list $supply $value}] {, }]"
  if {($state eq "func_off") != ($switched eq "OFF")} {
    fail "upf state $state has VDD_IT $switched"
  }
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    regsub {_(north|south|east|west)_[0-9]+$} [$mterm getName] {} supply
    if {$supply ni $supply_ports} {
      fail "lef tap [$mterm getName] names no supply port of the upf"
    }
  }
}

# timing models, one library per corner, in one instance of the block with the netlist's ports
define_corners {*}$corners
foreach corner $corners library $::env(CHECK_LIBERTY) {
  read_liberty -corner $corner $library
}
set bus_directions [dict create]
set bus_indices [dict create]
set scalars {}
dict for {port direction} $netlist_ports {
  if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base index]} {
    dict set bus_directions $base $direction
    dict lappend bus_indices $base $index
  } else {
    lappend scalars $port $direction
  }
}
set declarations {}
set connections {}
foreach {port direction} $scalars {
  lappend declarations "  $direction $port;"
  lappend connections ".$port\($port\)"
}
dict for {base indices} $bus_indices {
  lappend declarations "  [dict get $bus_directions $base] \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
  lappend connections ".$base\($base\)"
}
set wrapper $::env(CHECK_OUT)/wrapper_$state.v
set file [open $wrapper w]
puts $file "module views_check ([join [concat [lmap {port direction} $scalars {set port}] [dict keys $bus_indices]] {, }]);"
puts $file [join $declarations \n]
puts $file "  $design u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design views_check
foreach port [dict keys $netlist_ports] {
  if {[get_pins -quiet u_block/$port] eq ""} {
    fail "instance of the abstract and model has no pin $port of the netlist"
  }
}

# the chip's view of the block: the mode's clocks, uncertainty, derates and loads, nothing inside
foreach command [sdc_commands $::env(CHECK_SDC)] {
  regexp {^\s*(\S+)} $command -> name
  if {$name in {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_load}} {
    eval $command
  }
}
set_propagated_clock [all_clocks]

# ports timed against the clock that the flat run found for them
set inputs {}
set outputs {}
set flat [dict create]
set exceptions [dict create]
foreach corner $corners {
  foreach record [read_figures $figures_dir/flat_${state}_$corner.txt] {
    switch [lindex $record 0] {
      figure {
        lassign $record -> kind port clock value
        dict set flat $corner "$kind $port" [list $clock $value]
        if {$kind in {setup hold}} {
          dict set inputs $port $clock
        } else {
          dict set outputs $port $clock
        }
      }
      exception {
        dict set exceptions "[lindex $record 1] [lindex $record 2]" 1
      }
    }
  }
}
dict for {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}
dict for {port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
}

# compared in the direction of risk: a model figure may lie further on the pessimistic side than on the optimistic
set optimism_limit $::env(CHECK_OPTIMISM)
set pessimism_limit $::env(CHECK_PESSIMISM)
set report [open $::env(CHECK_OUT)/compare_$state.txt w]
puts $report [format "%-16s %-6s %-20s %-5s %9s %9s %10s" corner figure port clock flat model pessimism]
foreach corner $corners {
  set model [dict create]
  foreach record [port_figures [dict keys $inputs] [dict keys $outputs] -corner $corner] {
    if {[lindex $record 0] eq "figure"} {
      lassign $record -> kind port clock value
      dict set model "$kind $port" [list $clock $value]
    }
  }
  set compared 0
  set least 0.0
  set least_key ""
  set most 0.0
  set most_key ""
  dict for {key reference} [dict get $flat $corner] {
    lassign $reference clock value
    if {![dict exists $model $key]} {
      fail "$state $corner model has no $key arc against $clock (flat [format %.4f $value] ns)"
      continue
    }
    lassign [dict get $model $key] model_clock model_value
    set pessimism [expr {[lindex $key 0] eq "early" ? $value - $model_value : $model_value - $value}]
    puts $report [format "%-16s %-6s %-20s %-5s %9.4f %9.4f %10.4f" $corner {*}$key $clock $value $model_value $pessimism]
    incr compared
    if {$pessimism < $least} {
      set least $pessimism
      set least_key $key
    }
    if {$pessimism > $most} {
      set most $pessimism
      set most_key $key
    }
    if {$model_clock ne $clock} {
      fail "$state $corner $key model clock $model_clock, flat $clock"
    } elseif {$pessimism < -$optimism_limit} {
      fail "$state $corner $key model [format %.4f $model_value] ns, flat [format %.4f $value] ns, optimistic"
    } elseif {$pessimism > $pessimism_limit} {
      fail "$state $corner $key model [format %.4f $model_value] ns, flat [format %.4f $value] ns, pessimistic"
    }
  }
  puts [format "corner %-16s state %-8s %4d figures compared, model against flat %+.4f ns (%s) to %+.4f ns (%s), %d exceptions left out" \
    $corner $state $compared $least $least_key $most $most_key [dict size $exceptions]]
}
close $report

finish "$state views"
