source [file dirname [info script]]/../flow/settings.tcl

set corner typ_1p20V_25C
set out $::env(DROP_OUT)
set supplies {VDD 1.2 VSS 0.0 VDD_IT 1.2}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach file [corner_liberty $corner] {
  read_liberty $file
}
read_def $::env(DROP_DEF)
read_spef $::env(DROP_SPEF)
read_sdc $::env(DROP_SDC)
set_propagated_clock [all_clocks]

# net activity of the simulator, applied to every pin of the net
# The simulator writes its cells as leaves, so the file holds nets and no cell pins. Every pin
# must be set before the first power report, which keeps its results.
proc apply_net_activity {path scope} {
  array set nets {}
  foreach net [get_nets *] {
    set nets([get_full_name $net]) $net
  }
  set file [open $path]
  set stack {}
  set duration 0.0
  set unit 1.0
  set applied 0
  set missing 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\(DURATION\s+(\S+)\)} $line -> duration]} {
      continue
    }
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> number unit_name]} {
      set unit [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit_name]}]
      continue
    }
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend stack $name
      continue
    }
    if {[join $stack /] ne $scope} {
      continue
    }
    if {![regexp {^\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TX (\d+)\)\s+\(TC (\d+)\)} $line \
            -> name low high unknown toggles]} {
      continue
    }
    set name [string map {\\ {}} $name]
    if {![info exists nets($name)]} {
      incr missing
      continue
    }
    set known [expr {$low + $high}]
    set duty [expr {$known > 0 ? double($high) / $known : 0.5}]
    set density [expr {$toggles / ($duration * $unit)}]
    set pins [get_pins -quiet -of_objects $nets($name)]
    if {[llength $pins]} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
    incr applied
  }
  close $file
  if {$duration == 0.0 || $applied == 0} {
    error "no net activity under $scope in $path"
  }
  return [list $applied $missing [expr {$duration * $unit}]]
}

set figures [open $out/figures.txt w]
if {[info exists ::env(DROP_SAIF)]} {
  lassign [apply_net_activity $::env(DROP_SAIF) $::env(DROP_SAIF_SCOPE)] applied missing window
  puts $figures "activity_nets $applied"
  puts $figures "activity_nets_missing $missing"
  puts $figures "activity_window_ns $window"
} else {
  # the sign-off's activity file keeps its figures in a namespace of its own, which it does not create
  namespace eval so {}
  source $::env(DROP_ACTIVITY_TCL)
}

report_activity_annotation > $out/annotation.txt
report_power -digits 6 > $out/power.txt

# feed
# every supply pin of the DEF on its own layer, as the whole shape
set block [ord::get_db_block]
if {[info exists ::env(DROP_FEED_SKIP)]} {
  foreach name $::env(DROP_FEED_SKIP) {
    odb::dbBTerm_destroy [$block findBTerm $name]
  }
}
set feed [open $out/feed.txt w]
set units [$block getDbUnitsPerMicron]
dict for {name volts} $supplies {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $feed [format "%s %s %s %.3f %.3f %.3f %.3f" $name [$bterm getName] [[$box getTechLayer] getName] \
          [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
          [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
      }
    }
  }
}
close $feed

# static drop a net
dict for {name volts} $supplies {
  set_pdnsim_net_voltage -net $name -voltage $volts
  analyze_power_grid -net $name -source_type FULL -voltage_file $out/$name.voltage.csv
}
close $figures
