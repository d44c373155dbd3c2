source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late_stages.tcl
read_corner_libraries
set typical_corner typ_1p20V_25C
set labels {before after}
set spefs [dict create before $::env(TIMING_BEFORE_SPEFS) after $::env(TIMING_AFTER_SPEFS)]
set corners [dict keys [dict get $spefs after]]
read_db $::env(TIMING_DATABASE)
set ::clock_tree_built 1
read_modes

# typical cells
# they are read after the modes, because the port budgets pick their reference register from the
# delays of the last Liberty read, and the flow picks it at the slow and fast corners
if {"typ" in $corners} {
  dict set corner_files typ [corner_liberty $typical_corner]
  foreach file [dict get $corner_files typ] {
    read_liberty $file
  }
}

# one scene for each side, mode and corner
foreach label $labels {
  foreach corner $corners {
    read_spef -name ${label}_$corner [dict get $spefs $label $corner]
  }
}
foreach label $labels {
  foreach mode $flow_modes {
    foreach corner $corners {
      define_scene ${label}_${mode}_$corner -mode $mode -liberty [dict get $corner_files $corner] -spef ${label}_$corner
    }
  }
}
set_mode func

set floor 0.0
if {[info exists ::env(TIMING_SLACK_FLOOR)]} {
  set floor $::env(TIMING_SLACK_FLOOR)
}
set started [clock seconds]
set report [open $::env(TIMING_REPORT) w]
set failures {}

proc worst_end {scene delay args} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene {*}$args -group_path_count 1 \
              -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set path_end [lindex $ends 0]
  set from [get_full_name [get_property $path_end startpoint]]
  set to [get_full_name [get_property $path_end endpoint]]
  return [list [get_property $path_end slack] "$from -> $to"]
}

proc slack_text {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.3f $value]
}

proc change_text {before after} {
  if {$before eq "" || $after eq ""} {
    return -
  }
  return [format %+.3f [expr {$after - $before}]]
}

proc judge {what slack} {
  if {$slack ne "" && $slack < $::floor} {
    lappend ::failures "$what slack [format %.3f $slack] ns after the fill, under [format %.3f $::floor] ns"
  }
}

# worst slack of every mode, corner and check
puts $report "worst slack before and after the fill (ns)\n"
puts $report [format "%-9s %-6s %-5s %8s %8s %7s %8s %9s  %s" mode check corner before after change failing tns \
  "worst path after"]
foreach mode $flow_modes {
  foreach {delay check} {max setup min hold} {
    foreach corner $corners {
      lassign [corner_slack before_${mode}_$corner $delay] before
      lassign [corner_slack after_${mode}_$corner $delay] after total failing
      lassign [worst_end after_${mode}_$corner $delay] -> path
      puts $report [format "%-9s %-6s %-5s %8.3f %8.3f %7s %8d %9.3f  %s" $mode $check $corner $before $after \
        [change_text $before $after] $failing $total $path]
      judge "$mode $check $corner" $after
    }
  }
}

# sram inputs
set sram_groups {data {A_DIN* B_DIN*} mask {A_BM* B_BM*} address {A_ADDR* B_ADDR*} control {A_MEN B_MEN A_WEN B_WEN A_REN B_REN}}
set sram_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [get_full_name [sta::find_instance [$inst getName]]]
  dict for {group patterns} $sram_groups {
    foreach pattern $patterns {
      dict lappend sram_pins $group {*}[get_pins -quiet $name/$pattern]
    }
  }
}
puts $report "\nsram inputs, worst slack (ns)\n"
puts $report [format "%-9s %-8s %-6s %-5s %8s %8s %7s  %s" mode inputs check corner before after change "worst path after"]
foreach mode $flow_modes {
  dict for {group pins} $sram_pins {
    foreach {delay check} {min hold max setup} {
      foreach corner $corners {
        if {$check eq "setup" && $corner ne "slow"} {
          continue
        }
        lassign [worst_end before_${mode}_$corner $delay -to $pins] before
        lassign [worst_end after_${mode}_$corner $delay -to $pins] after path
        puts $report [format "%-9s %-8s %-6s %-5s %8s %8s %7s  %s" $mode $group $check $corner [slack_text $before] \
          [slack_text $after] [change_text $before $after] $path]
        judge "$mode sram $group $check $corner" $after
      }
    }
  }
}

# ports
puts $report "\nport paths, worst slack (ns)\n"
puts $report [format "%-9s %-8s %-6s %-5s %8s %8s %7s  %s" mode ports check corner before after change "worst path after"]
foreach mode $flow_modes {
  set_mode $mode
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  foreach {side direction} [list inputs [list -from $inputs] outputs [list -to $outputs]] {
    foreach {delay check} {max setup min hold} {
      foreach corner $corners {
        lassign [worst_end before_${mode}_$corner $delay {*}$direction] before
        lassign [worst_end after_${mode}_$corner $delay {*}$direction] after path
        puts $report [format "%-9s %-8s %-6s %-5s %8s %8s %7s  %s" $mode $side $check $corner [slack_text $before] \
          [slack_text $after] [change_text $before $after] $path]
      }
    }
  }
}
set_mode func

# clock arrival
puts $report "\nclock arrival in mode func (ns)\n"
puts $report [format "%-6s %-6s %-9s %-9s %6s %15s %15s %15s %15s" corner clock domain pins count \
  "min" "mean" "max" "spread"]
foreach corner $corners {
  set before [clock_figures before_func_$corner]
  set after [clock_figures after_func_$corner]
  dict for {key values} $after {
    set cells {}
    foreach index {1 2 3 4} {
      set value [lindex $values $index]
      if {[dict exists $before $key]} {
        lappend cells [format "%.3f > %.3f" [lindex [dict get $before $key] $index] $value]
      } else {
        lappend cells [format "- > %.3f" $value]
      }
    }
    puts $report [format "%-6s %-6s %-9s %-9s %6d %15s %15s %15s %15s" $corner {*}$key [lindex $values 0] {*}$cells]
  }
}

# clock-gating checks of the gating reports
foreach {label variable} {before TIMING_GATING_BEFORE after TIMING_GATING_AFTER} {
  set gating($label) [dict create]
  if {![info exists ::env($variable)]} {
    continue
  }
  set file [open $::env($variable)]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+(slow|fast|typ)\s+(setup|hold)\s+(-?[0-9.]+)\s+(\S+)$} $line -> mode corner check slack pin]} {
      dict set gating($label) "$mode $corner $check" [list $slack $pin]
    }
  }
  close $file
  if {![dict size $gating($label)]} {
    lappend failures "no clock-gating check read from $::env($variable)"
  }
}
if {[dict size $gating(after)]} {
  puts $report "\nclock-gating checks, worst slack (ns)\n"
  puts $report [format "%-9s %-5s %-6s %8s %8s %7s  %s" mode corner check before after change "enable pin after"]
  dict for {key value} $gating(after) {
    lassign $value after pin
    set before ""
    if {[dict exists $gating(before) $key]} {
      set before [lindex [dict get $gating(before) $key] 0]
    }
    puts $report [format "%-9s %-5s %-6s %8s %8s %7s  %s" {*}$key [slack_text $before] [slack_text $after] \
      [change_text $before $after] $pin]
    judge "clock gating [join $key]" $after
  }
}

# worst paths after the fill
if {[info exists ::env(TIMING_PATHS)]} {
  set paths [open $::env(TIMING_PATHS) w]
  foreach {delay corner} {max slow min fast} {
    foreach mode $flow_modes {
      puts $paths "mode $mode, corner $corner, after the fill\n"
      with_output_to_variable text {report_checks -path_delay $delay -scenes after_${mode}_$corner \
        -group_path_count 3 -format full_clock_expanded -digits 3}
      puts $paths $text
    }
  }
  close $paths
}

puts $report "\nrun time [expr {[clock seconds] - $started}] s"
foreach failure $failures {
  puts $report "FAIL $failure"
}
if {![llength $failures]} {
  puts $report "PASS every slack after the fill at [format %.3f $floor] ns or more"
}
close $report
if {[llength $failures]} {
  exit 1
}
