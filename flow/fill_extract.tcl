source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late_stages.tcl
read_corner_libraries
read_db $::env(FILL_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stem $::env(FILL_STEM)
set model floating
if {[info exists ::env(FILL_MODEL)]} {
  set model $::env(FILL_MODEL)
}
if {$model ni {floating grounded}} {
  error "FILL_MODEL must be floating or grounded, not $model"
}
set started [clock seconds]
set report [open $::env(FILL_REPORT) w]
set failures {}

# fill shapes
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set die [$block getDieArea]
set shapes [dict create]
set areas [dict create]
foreach name $fill_layers {
  dict set shapes $name {}
  dict set areas $name 0.0
}
# the extraction knows no layer under Metal1, so their fill is only counted
set skip_layers {Activ GatPoly}
if {[info exists ::env(FILL_SKIP_LAYERS)]} {
  set skip_layers $::env(FILL_SKIP_LAYERS)
}
set skipped [dict create]
set bad {}
set lines 0
set file [open $::env(FILL_TSV)]
while {[gets $file line] >= 0} {
  incr lines
  set fields [split $line \t]
  lassign $fields name x1 y1 x2 y2
  if {$name in $skip_layers && [llength $fields] == 5} {
    dict incr skipped $name
    continue
  }
  if {[llength $fields] != 5 || ![dict exists $shapes $name]
      || ![string is entier -strict $x1] || ![string is entier -strict $y1]
      || ![string is entier -strict $x2] || ![string is entier -strict $y2]
      || $x1 >= $x2 || $y1 >= $y2
      || $x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
    lappend bad "$lines: $line"
    continue
  }
  dict lappend shapes $name [list $x1 $y1 $x2 $y2]
  dict set areas $name [expr {[dict get $areas $name] + double($x2 - $x1) * ($y2 - $y1)}]
}
close $file
if {[llength $bad]} {
  lappend failures "[llength $bad] of the $lines lines of $::env(FILL_TSV) hold no rectangle on a fill layer inside the die,\
    the first is line [lindex $bad 0]"
}
if {$lines == 0} {
  lappend failures "$::env(FILL_TSV) holds no fill"
}

proc stop_on_failures {} {
  if {[llength $::failures]} {
    foreach failure $::failures {
      puts $::report "FAIL $failure"
    }
    close $::report
    exit 1
  }
}

stop_on_failures

proc create_fill {layers} {
  set count 0
  foreach name $layers {
    set layer [$::tech findLayer $name]
    foreach box [dict get $::shapes $name] {
      odb::dbFill_create $::block 0 0 $layer {*}$box
      incr count
    }
  }
  return $count
}

proc destroy_fill {} {
  foreach fill [$::block getFills] {
    odb::dbFill_destroy $fill
  }
}

# the fill as wires of a special ground net without terminals
proc create_grounded_fill {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  foreach layer_name $::fill_layers {
    set layer [$::tech findLayer $layer_name]
    foreach box [dict get $::shapes $layer_name] {
      odb::dbSBox_create $wire $layer {*}$box FILLWIRE
    }
  }
  return $net
}

# total capacitance of each net in pF, from the D_NET lines
proc spef_caps {path} {
  set names [dict create]
  set caps [dict create]
  set unit 1.0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      lassign $line -> key cap
      set name $key
      if {[dict exists $names $key]} {
        set name [dict get $names $key]
      }
      dict set caps $name [expr {$cap * $unit}]
    } elseif {[regexp {^\*([0-9]+) (\S+)$} $line -> number name]} {
      dict set names *$number $name
    } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit_name]} {
      set unit [expr {$value * [dict get {PF 1.0 FF 1e-3} [string toupper $unit_name]]}]
    }
  }
  close $file
  return $caps
}

proc extract_caps {path} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $path
  return [spef_caps $path]
}

# name map of a SPEF file, number to name
proc spef_name_map {path} {
  set names [dict create]
  set file [open $path]
  set in_map 0
  while {[gets $file line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {$in_map && [regexp {^\*([0-9]+) (\S+)$} $line -> number name]} {
      dict set names *$number $name
    } elseif {$in_map && $line ne ""} {
      break
    }
  }
  close $file
  return $names
}

proc resolve_names {line names} {
  set resolved ""
  set start 0
  foreach match [regexp -all -indices -inline {\*[0-9]+} $line] {
    lassign $match first last
    set key [string range $line $first $last]
    append resolved [string range $line $start [expr {$first - 1}]]
    if {[dict exists $names $key]} {
      append resolved [dict get $names $key]
    } else {
      append resolved $key
    }
    set start [expr {$last + 1}]
  }
  return $resolved[string range $line $start end]
}

# unfilled extraction
# It must repeat the flow's own extraction of the layout. The flow's slow file differs only in its
# unit, and after an ECO round in the numbers of its name map, because the round numbers the cells
# that it added in the order in which it made them. Lines are compared with the numbers resolved.
set_lef_layer_rc
set unfilled_spef ${stem}_unfilled_typ.spef
set unfilled [extract_caps $unfilled_spef]
set my_names [spef_name_map $unfilled_spef]
set flow_names [spef_name_map $::env(FILL_FLOW_SPEF)]
set same [expr {[lsort [dict values $my_names]] eq [lsort [dict values $flow_names]]}]
set mine [open $unfilled_spef]
set flow [open $::env(FILL_FLOW_SPEF)]
set in_map 0
while {$same} {
  set ended [expr {[gets $mine line] < 0}]
  set flow_ended [expr {[gets $flow flow_line] < 0}]
  if {$ended || $flow_ended} {
    set same [expr {$ended && $flow_ended}]
    break
  }
  if {$line eq "*NAME_MAP"} {
    set in_map 1
  } elseif {$in_map && ($line eq "" || [string match {\*[0-9]*} $line])} {
    continue
  } else {
    set in_map 0
  }
  if {$line ne $flow_line && ![string match {\*C_UNIT *} $line]
      && [resolve_names $line $my_names] ne [resolve_names $flow_line $flow_names]} {
    set same 0
  }
}
close $mine
close $flow
if {!$same} {
  lappend failures "the unfilled extraction differs from $::env(FILL_FLOW_SPEF)"
}

# grounded fill
# the extraction takes special nets as ground, and a fill shape that touches a wire stops it as a short
set net_name fill_ground
while {[$block findNet $net_name] ne "NULL"} {
  append net_name _
}
set net [create_grounded_fill $net_name]
set scratch ${stem}_fill_scratch.spef
set grounded {}
if {[catch {set grounded [extract_caps $scratch]} message]} {
  lappend failures "the extraction with the fill as ground stopped ($message),\
    most likely at a fill shape that touches a wire, which the log names"
}
odb::dbNet_destroy $net
file delete $scratch
stop_on_failures

# floating fill
set fill_count [create_fill $fill_layers]
set floating [extract_caps $scratch]

# corner files
# slow and fast are scaled from the nominal extraction as the flow scales them, and typical is the
# nominal extraction itself, as the hand-off views write it
if {$model eq "grounded"} {
  destroy_fill
  set net [create_grounded_fill $net_name]
}
write_corner_spefs ${stem}_filled
write_spef ${stem}_filled_typ.spef
if {$model eq "grounded"} {
  odb::dbNet_destroy $net
}

# each layer alone
set layer_caps [dict create]
foreach name $fill_layers {
  if {[llength [dict get $shapes $name]] == 0} {
    continue
  }
  destroy_fill
  create_fill $name
  dict set layer_caps $name [extract_caps $scratch]
}
destroy_fill
file delete $scratch

# nets beside the fill
proc sum_caps {caps names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [dict get $caps $name]}]
  }
  return $sum
}

set beside {}
set increases {}
dict for {name cap} $unfilled {
  set floating_cap [dict get $floating $name]
  set grounded_cap [dict get $grounded $name]
  if {abs($floating_cap - $cap) > 1e-7 || abs($grounded_cap - $cap) > 1e-7} {
    lappend beside $name
    lappend increases [list $name $cap $floating_cap $grounded_cap]
  }
}
set all_nets [dict keys $unfilled]
set all_unfilled [sum_caps $unfilled $all_nets]
set all_floating [sum_caps $floating $all_nets]
set beside_unfilled [sum_caps $unfilled $beside]
set beside_floating [sum_caps $floating $beside]
set all_grounded [sum_caps $grounded $all_nets]
set beside_grounded [sum_caps $grounded $beside]
if {[llength $beside] == 0} {
  lappend failures "no net capacitance changed with the fill"
}

proc percent {after before} {
  if {$before == 0} {
    return -
  }
  return [format %+.3f%% [expr {100.0 * ($after - $before) / $before}]]
}

puts $report "fill of $::env(FILL_TSV) on $::env(FILL_DATABASE)"
puts $report "filled parasitics written from the $model model\n"
puts $report [format "%-10s %9s %12s" layer shapes area_um2]
foreach name $fill_layers {
  puts $report [format "%-10s %9d %12.1f" $name [llength [dict get $shapes $name]] [expr {[dict get $areas $name] / 1e6}]]
}
dict for {name count} $skipped {
  puts $report [format "%-10s %9d %12s" $name $count "not extracted"]
}
puts $report "\nnet capacitance, nominal extraction (pF)"
puts $report [format "%-16s %7s %11s %11s %11s %9s %9s" nets count unfilled floating grounded floating grounded]
puts $report [format "%-16s %7d %11.3f %11.3f %11.3f %9s %9s" "all" [llength $all_nets] $all_unfilled $all_floating \
  $all_grounded [percent $all_floating $all_unfilled] [percent $all_grounded $all_unfilled]]
puts $report [format "%-16s %7d %11.3f %11.3f %11.3f %9s %9s" "beside the fill" [llength $beside] $beside_unfilled \
  $beside_floating $beside_grounded [percent $beside_floating $beside_unfilled] [percent $beside_grounded $beside_unfilled]]

puts $report "\neach layer's fill alone, floating (pF)"
puts $report [format "%-10s %7s %11s %9s" layer nets increase share]
dict for {name caps} $layer_caps {
  set changed 0
  set increase 0.0
  dict for {net cap} $unfilled {
    set delta [expr {[dict get $caps $net] - $cap}]
    if {abs($delta) > 1e-7} {
      incr changed
      set increase [expr {$increase + $delta}]
    }
  }
  puts $report [format "%-10s %7d %11.4f %9s" $name $changed $increase [percent [expr {$all_unfilled + $increase}] $all_unfilled]]
}

puts $report "\nlargest increases, floating (fF)"
puts $report [format "%10s %10s %10s %9s  %s" unfilled floating grounded increase net]
set ranked [lsort -real -decreasing -index 0 [lmap row $increases {
  list [expr {[lindex $row 2] - [lindex $row 1]}] {*}$row
}]]
foreach row [lrange $ranked 0 19] {
  lassign $row delta name cap floating_cap grounded_cap
  puts $report [format "%10.3f %10.3f %10.3f %9s  %s" [expr {$cap * 1e3}] [expr {$floating_cap * 1e3}] \
    [expr {$grounded_cap * 1e3}] [percent $floating_cap $cap] $name]
}

puts $report "\nrun time [expr {[clock seconds] - $started}] s"
stop_on_failures
puts $report "PASS $fill_count fill shapes loaded, [llength $beside] nets beside them,\
  capacitance [percent $all_floating $all_unfilled] floating and [percent $all_grounded $all_unfilled] grounded"
close $report
