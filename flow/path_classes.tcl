source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/late_stages.tcl
read_corner_libraries

# a routed database with its extraction, or a synthesized netlist with ideal clocks and no wires
set parasitics {}
if {[info exists ::env(CLASS_DATABASE)]} {
  read_db $::env(CLASS_DATABASE)
  set ::clock_tree_built 1
  read_spef -name slow $::env(CLASS_SPEF)
  set parasitics {-spef slow}
} else {
  read_verilog $::env(CLASS_NETLIST)
  link_design $design
}
read_modes
foreach mode $flow_modes {
  define_scene class_$mode -mode $mode -liberty [dict get $corner_files slow] {*}$parasitics
}
set_mode func

set limit $::env(CLASS_ENDPOINTS)
# endpoints up to this slack are listed, the failing ones by default
set slack_limit 0.0
if {[info exists ::env(CLASS_SLACK_MAX)]} {
  set slack_limit $::env(CLASS_SLACK_MAX)
}

# path classes, in the order in which they are tried
proc on_path {pins pattern} {
  foreach pin $pins {
    if {[regexp $pattern $pin]} {
      return 1
    }
  }
  return 0
}

proc path_class {from to pins} {
  if {[regexp {/u_macro/A_(DOUT|B_DOUT)} $from] || [regexp {u_macro/(A|B)_CLK$} $from]} {
    return sram_read
  }
  if {[regexp {/u_macro/} $to]} {
    return sram_input
  }
  if {[regexp {^m_axis_} $from] || [regexp {^m_axis_} $to]} {
    return decoder_port
  }
  if {[regexp {^s_axis_} $from] || [regexp {^s_axis_} $to]} {
    return sample_port
  }
  if {[regexp {/(GATE|u_icg/.*)$} $to] && [regexp {u_icg|_gate} $to]} {
    return gate_enable
  }
  if {[regexp {^u_it/u_det/.*(acs|metric)} $to]} {
    return detector_acs
  }
  if {[on_path $pins {mul|cmul|product}]} {
    return multiplier
  }
  set from_region [string match u_it/* $from]
  set to_region [string match u_it/* $to]
  if {$from_region != $to_region || [on_path $pins {^u_iso/}]} {
    return region_crossing
  }
  return control
}

proc unit_of {name} {
  set parts [split $name /]
  if {[llength $parts] >= 3 && [lindex $parts 0] eq "u_it"} {
    return [join [lrange $parts 0 1] /]
  }
  if {[llength $parts] >= 2} {
    return [lindex $parts 0]
  }
  return port
}

set report [open $::env(CLASS_REPORT) w]
foreach scene {class_func class_func_off class_shift} {
  set ends [find_timing_paths -path_delay max -scenes $scene -group_path_count $limit -endpoint_path_count 1 \
              -slack_max $slack_limit -sort_by_slack]
  puts $report "scene $scene endpoints under [format %.3f $slack_limit] ns: [llength $ends]"
  foreach path_end $ends {
    set from [get_full_name [get_property $path_end startpoint]]
    set to [get_full_name [get_property $path_end endpoint]]
    # before layout the reset net is one unbuffered net, whose recovery paths the tree of the layout repairs
    if {$parasitics eq {} && [string match */RESET_B $to]} {
      continue
    }
    set pins {}
    foreach point [get_property $path_end points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    set class [path_class $from $to $pins]
    puts $report [format "%s\t%.3f\t%s\t%s\t%s\t%s\t%d" $scene [get_property $path_end slack] $class \
                    [unit_of $to] $from $to [llength $pins]]
  }
}
close $report
