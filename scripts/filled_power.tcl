source [file dirname [info script]]/../flow/settings.tcl

set corner typ_1p20V_25C
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach file [corner_liberty $corner] {
  read_liberty $file
}
read_verilog $::env(POWER_NETLIST)
link_design $design
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# activity of the sign-off run
# the file names hierarchy with dots and drops the netlist's escapes; its densities are per second
set activity [dict create]
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  }
}
close $file
if {![dict size $activity]} {
  error "no activity in $::env(POWER_ACTIVITY)"
}

proc activity_key {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

set groups [dict create]
set annotated 0
set missing {}
foreach {kind objects} [list pins [get_pins -hierarchical *] input_ports [all_inputs]] {
  foreach object $objects {
    set key [activity_key $object]
    if {[dict exists $activity $key]} {
      dict lappend groups [list $kind {*}[dict get $activity $key]] $object
      incr annotated
    } elseif {$kind eq "input_ports" || [get_property $object direction] ne "internal"} {
      lappend missing $key
    }
  }
}
dict for {group objects} $groups {
  lassign $group kind density duty
  set_power_activity -$kind $objects -density [expr {$density * 1e-9}] -duty $duty
}

# power by group
with_output_to_variable text {report_power -digits 6}
set figures [dict create]
foreach line [split $text \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
         -> group internal switching leakage total]} {
    dict set figures [string tolower $group] [list $internal $switching $leakage $total]
  }
}
if {![dict exists $figures total]} {
  error "no total in the power report"
}

set report [open $::env(POWER_REPORT) w]
puts $report "power of $::env(POWER_NETLIST) with $::env(POWER_SPEF)"
puts $report "constraints $::env(POWER_SDC), activity $::env(POWER_ACTIVITY)"
puts $report "pins and inputs with activity $annotated, without [llength $missing]\n"
puts $report [format "%-14s %10s %10s %10s %10s" group internal switching leakage total]
dict for {group values} $figures {
  puts $report [format "%-14s %10.3f %10.3f %10.4f %10.3f" $group {*}[lmap value $values {expr {$value * 1e3}}]]
}
set total [expr {[lindex [dict get $figures total] 3] * 1e3}]
puts $report "\npower_mw [format %.3f $total]"
set failed 0
if {[llength $missing]} {
  puts $report "first pins without activity: [lrange $missing 0 4]"
}
if {[info exists ::env(POWER_LIMIT_MW)]} {
  if {$total > $::env(POWER_LIMIT_MW)} {
    puts $report "FAIL [format %.2f $total] mW above the bar of $::env(POWER_LIMIT_MW) mW"
    set failed 1
  } else {
    puts $report "PASS [format %.2f $total] mW within the bar of $::env(POWER_LIMIT_MW) mW"
  }
}
close $report
if {$failed} {
  exit 1
}
