source [file dirname [info script]]/settings.tcl
read_libraries
read_db $results/1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan twins
# the twins have two more pins, so each flop is rebuilt under its own name and reconnected.
# SCD and SCE stay open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set region [$inst getRegion]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$region ne "NULL"} {
    $region addInst $scan_inst
  }
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && ![$master isBlock]} {
    incr remaining
  }
}
set report [open $reports/scan.txt w]
puts $report "flops swapped                      $swapped"
puts $report "other sequential cells (clock gates, latches) $remaining"
close $report
puts "scan swap: $swapped flops, $remaining other sequential cells"

write_db $results/2_scan.odb
