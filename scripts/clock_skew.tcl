source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow late_stages.tcl]

set corner slow
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
}
set cell_corner [dict get [dict create slow $slow_corner fast $fast_corner] $corner]

# views
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach file [corner_liberty $cell_corner] {
  read_liberty $file
}
read_def $::env(CLOCK_DEF)

set region_off 0
read_sdc $::env(CLOCK_SDC)
source $platform_dir/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}
set_propagated_clock [all_clocks]

# tree cells
# Buffers and inverters that drive a clock net make the tree. Without them the figures below would
# describe the bare net from the port.
set block [ord::get_db_block]
set tree_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
      incr tree_cells
    }
  }
}

# latency of every sink, per clock and domain
set lines {}
lappend lines [format "%-6s %-8s %6s %8s %8s %8s %8s" clock domain sinks min_ns max_ns mean_ns spread_ns]
set missing 0
set extremes {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set latency [dict create]
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set domain VDD
    if {[string match "${region_prefix}/*" [get_full_name $pin]]} {
      set domain VDD_IT
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      incr missing
      continue
    }
    dict lappend latency $domain [list $arrival [get_full_name $pin]]
  }
  foreach domain {VDD VDD_IT} {
    if {![dict exists $latency $domain]} {
      continue
    }
    set sinks [lsort -real -index 0 [dict get $latency $domain]]
    set low [lindex $sinks 0 0]
    set high [lindex $sinks end 0]
    set sum 0.0
    foreach sink $sinks {
      set sum [expr {$sum + [lindex $sink 0]}]
    }
    lappend lines [format "%-6s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $clock_name $domain [llength $sinks] \
      $low $high [expr {$sum / [llength $sinks]}] [expr {$high - $low}]]
    lappend extremes "$clock_name $domain earliest [lindex $sinks 0 1], latest [lindex $sinks end 1]"
  }
}

set summary "clock tree cells: $tree_cells, corner $corner ($cell_corner), wires $wires, sinks without an arrival: $missing"
puts $summary
puts [join $lines "\n"]
puts [join $extremes "\n"]

# worst skew between related registers
# Every clock is reported at once, because -clocks fails in this release on an unset variable.
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

if {[info exists ::env(CLOCK_REPORT)]} {
  set file [open $::env(CLOCK_REPORT) w]
  puts $file $summary
  puts $file [join $lines "\n"]
  puts $file [join $extremes "\n"]
  close $file
}

if {$tree_cells == 0 || $missing > 0} {
  puts "FAIL [file tail $::env(CLOCK_DEF)]: $tree_cells clock tree cells, $missing sinks without an arrival"
  exit 1
}
