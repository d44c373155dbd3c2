# paths of the symmetric-range fix and of the east port, before and after the round
# Sourced by the round with eco_label set. Each line gives the worst path of a group in one scene.
set paths_file [open $::env(REPORTS_DIR)/eco_paths.txt [expr {$eco_label eq "before" ? "w" : "a"}]]

proc worst_path {scene delay args} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1 \
              -slack_max 1e29 {*}$args]
  if {[llength $ends] == 0} {
    return [list none "" ""]
  }
  set path_end [lindex $ends 0]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return [list [format %.3f [get_property $path_end slack]] $start $end]
}

set fix_nets [get_nets -quiet symmetric_range_*]
set groups [list \
  decision_bit0 [list -to [get_pins -hierarchical {u_eq/dec_data[0]$_DFFE_PN0P_/D}]] \
  decision_register [list -to [get_pins -hierarchical {u_eq/dec_data[*]$_DFFE_PN0P_/D}]] \
  port_outputs [list -to [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]] \
  port_ready [list -from [get_ports m_axis_tready]] \
  rxspec_read [list -from [get_cells -hierarchical {u_eq/u_rxspec/u_macro}]]]
# the fix must lie on none of the port's paths and off the received-spectrum read
if {[llength $fix_nets]} {
  lappend groups fix_nets [list -through $fix_nets] \
    ready_through_fix [list -from [get_ports m_axis_tready] -through $fix_nets] \
    fix_to_port [list -through $fix_nets -to [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]] \
    rxspec_through_fix [list -from [get_cells -hierarchical {u_eq/u_rxspec/u_macro}] -through $fix_nets]
}
foreach mode $::flow_modes {
  foreach {group options} $groups {
    foreach {corner delay kind} {slow max setup fast min hold} {
      lassign [worst_path [scene_name $mode $corner] $delay {*}$options] slack start end
      puts $paths_file [format "%-7s %-9s %-18s %-6s %8s  %s -> %s" $eco_label $mode $group $kind $slack $start $end]
    }
  }
}
close $paths_file
