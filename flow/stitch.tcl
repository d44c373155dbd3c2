source [file dirname [info script]]/settings.tcl
read_libraries
read_db $results/4_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# clock root of a flop, traced back through buffers, inverters and clock gates
# Behind the region's clock gate a flop is on clk_it; the banks' own gates leave the domain as it is.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  set gated 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock of [$flop getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      if {[hier_name $inst] eq "u_seq/u_it_gate/u_icg"} {
        set gated 1
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [$flop getName] passes $master [$inst getName]"
    }
  }
  set root [[lindex [$net getBTerms] 0] getName]
  if {$gated && $root ne "clk"} {
    error "flop [$flop getName] behind a clock gate on $root"
  }
  return [expr {$gated ? "clk_it" : $root}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [hier_name $inst]]
}

# first stage of a two-flop synchronizer (nopal_sync, nopal_reset_sync)
proc first_stage {flop} {
  return [regexp {_sync/meta(\[\d+\])?\$} [plain_name $flop]]
}

# serpentine order in columns, taken east or west and alternately up and down
proc serpentine {flops column direction} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set index [expr {int($x / $column)}]
    set slot [expr {$direction eq "east" ? $index : -$index}]
    set height [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $slot $height $x $flop]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
  return [lmap item $sorted {lindex $item 3}]
}

proc sort_by_y {flops} {
  set keyed [lmap flop $flops {list [lindex [$flop getLocation] 1] $flop}]
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

proc split_even {items parts} {
  set count [llength $items]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

# flops by clock domain
set domains [dict create clk {} clk_it {} hclk {}]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set domain [clock_root $inst]
    if {![dict exists $domains $domain]} {
      error "flop [$inst getName] on an unknown clock $domain"
    }
    if {($domain eq "clk_it") != [in_region $inst]} {
      error "flop [$inst getName] on $domain does not match its power domain"
    }
    dict lappend domains $domain $inst
  }
}
set region_flops [dict get $domains clk_it]
set main_flops [dict get $domains clk]
set hclk_flops [dict get $domains hclk]
puts "scan flops: [llength $main_flops] on clk, [llength $region_flops] on clk_it, [llength $hclk_flops] on hclk"

# chains per domain
# chain 15 takes hclk, and the other fifteen are shared between clk and clk_it so that the
# longest chain is as short as possible
set chain_count 16
set hclk_chain 15
set region_count [llength $region_flops]
set main_count [llength $main_flops]
set longest $main_count
for {set chains 1} {$chains < $hclk_chain} {incr chains} {
  set length [expr {max(($region_count + $chains - 1) / $chains, ($main_count + $hclk_chain - $chains - 1) / ($hclk_chain - $chains))}]
  if {$length < $longest} {
    set longest $length
    set region_chains $chains
  }
}
set main_chains [expr {$hclk_chain - $region_chains}]

# order by location
# a clk or hclk chain runs east through the upper half of its band and back west through the
# lower half, so both ends lie near the scan pins on the west edge. A region chain runs east
# only and ends beside the clamp band at the gateway.
set column [expr {int(20.0 * $dbu)}]
proc out_and_back {flops column} {
  lassign [split_even [sort_by_y $flops] 2] lower upper
  return [concat [serpentine $upper $column east] [serpentine $lower $column west]]
}
set chains {}
foreach band [lreverse [split_even [sort_by_y $main_flops] $main_chains]] {
  lappend chains [out_and_back $band $column]
}
foreach band [lreverse [split_even [sort_by_y $region_flops] $region_chains]] {
  lappend chains [serpentine $band $column east]
}
lappend chains [out_and_back $hclk_flops $column]

# no chain ends on a synchronizer's first stage
set ordered {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  while {$last >= 0 && [first_stage [lindex $chain $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "a chain holds synchronizer first stages only"
  }
  set tail [lindex $chain $last]
  lappend ordered [concat [lreplace $chain $last $last] [list $tail]]
}
set chains $ordered

# scan data
# a link longer than 100 um gets a buffer beside its driving flop, so that the long wire
# does not load the flop's functional net
set hop_limit [expr {int(100.0 * $dbu)}]
set hop_count 0
proc scan_link {flop load} {
  set net [output_net $flop Q]
  lassign [$flop getLocation] x y
  lassign [[$load getInst] getLocation] load_x load_y
  if {abs($x - $load_x) + abs($y - $load_y) > $::hop_limit} {
    set block [ord::get_db_block]
    set name scan_hop_[incr ::hop_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $load connect $net
}

# each scan input reaches its chain through a buffer beside the port
proc port_buffer {port} {
  set block [ord::get_db_block]
  set name scan_in_port_[incr ::port_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $net
  set pin [$port getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [$core xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $net
}

set port_count 0
set number 0
foreach chain $chains {
  [[lindex $chain 0] findITerm SCD] connect [port_buffer [$block findBTerm "scan_in\[$number\]"]]
  for {set index 1} {$index < [llength $chain]} {incr index} {
    scan_link [lindex $chain [expr {$index - 1}]] [[lindex $chain $index] findITerm SCD]
  }
  dict set chain_end $number [lindex $chain end]
  incr number
}

# scan outputs
# each scan_out port has a buffer whose input the netlist ties low. The tie is cut, and the
# constant tree behind it is removed as far as nothing else uses it.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [driver_of $net]
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set port_buffers {}
for {set number 0} {$number < $chain_count} {incr number} {
  set driver [driver_of [[$block findBTerm "scan_out\[$number\]"] getNet]]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$number\] is not driven by a buffer"
  }
  set buffer [$driver getInst]
  set input [$buffer findITerm A]
  set tie [$input getNet]
  # the port buffer is held against repair, and released here only to be rewired
  $buffer setDoNotTouch 0
  $input disconnect
  remove_unloaded $tie
  lappend port_buffers $buffer
}

# region chains leave through clamps on the always-on side
# the clamp sits next to the bank in u_iso, in the gateway band, and opens with iso_en_n
# as the bank does, which scan mode holds high
foreach inst [$block getInsts] {
  if {[plain_name $inst] eq "u_iso/u_clamp_busy/gen_bit\[0\]/u_and"} {
    set reference $inst
  }
}
set iso_en_n [[$reference findITerm B] getNet]
set clamp_band [$reference getRegion]
set and_master [$db findMaster sg13g2_and2_1]
lassign [$reference getLocation] clamp_x clamp_y
for {set number 0} {$number < $chain_count} {incr number} {
  set last [dict get $chain_end $number]
  set buffer_input [[lindex $port_buffers $number] findITerm A]
  if {$number >= $main_chains && $number < $hclk_chain} {
    set bit [expr {$number - $main_chains}]
    set clamp [odb::dbInst_create $block $and_master [format {u_iso\/u_clamp_scan\/gen_bit\[%d\].u_and} $bit]]
    set clamped [odb::dbNet_create $block [format {u_iso\/scan_out_clamped\[%d\]} $bit]]
    [$clamp findITerm B] connect $iso_en_n
    [$clamp findITerm X] connect $clamped
    $clamp setLocation $clamp_x $clamp_y
    $clamp setPlacementStatus PLACED
    $clamp_band addInst $clamp
    $buffer_input connect $clamped
    scan_link $last [$clamp findITerm A]
    $clamp setDoNotTouch 1
  } else {
    scan_link $last $buffer_input
  }
  [$buffer_input getInst] setDoNotTouch 1
}
puts "scan links buffered: $hop_count"

# scan_en tree
# the tree is built by location with the Liberty fanout limit of 8, one subtree for each
# power domain, so that region buffers drive region flops only and sit inside the fence.
# repair_design alone made chains of buffers 34 levels deep.
proc enable_input {inst} {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    return [$inst findITerm SCE]
  }
  return [$inst findITerm A]
}

proc buffer_tree {insts column name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set level 0
  while {[llength $insts] > 8} {
    set buffers {}
    set ordered [serpentine $insts $column east]
    for {set first 0} {$first < [llength $ordered]} {incr first 8} {
      set group [lrange $ordered $first [expr {$first + 7}]]
      set buffer_name "${name}_${level}_[llength $buffers]"
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set net [odb::dbNet_create $block ${buffer_name}_net]
      [$buffer findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach inst $group {
        [enable_input $inst] connect $net
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
    }
    set insts $buffers
    set column [expr {$column * 3}]
    incr level
  }
  return $insts
}

set region_top [buffer_tree $region_flops $column scan_en_region]
set main_top [buffer_tree [concat $main_flops $hclk_flops] $column scan_en_main]
set scan_en [$block findNet scan_en]
foreach inst [buffer_tree [concat $region_top $main_top] [expr {$column * 27}] scan_en_top] {
  [enable_input $inst] connect $scan_en
}
global_connect

# long scan wires
estimate_parasitics -placement
repair_design
global_connect
puts "region members after repair: [join_region]"

detailed_placement
optimize_mirroring
check_placement -verbose

# chain report, traced back from each scan_out
# every chain is walked from its port through the clamp or buffer to the last flop and then
# from SCD to Q, so the report shows what was built, not what was planned
proc scan_source {net passed} {
  upvar $passed cells
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|and2)_} $master]} {
      error "scan path through $master [$inst getName]"
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
}

set report [open $reports/scan_chains.txt w]
set table [open $results/5_stitch.chains w]
puts $report [format "%-5s %-9s %6s %6s  %s" chain clock length spares "last flop"]
set spare_total 0
for {set number 0} {$number < $chain_count} {incr number} {
  set cells {}
  set last [scan_source [[$block findBTerm "scan_out\[$number\]"] getNet] cells]
  set source $last
  set length 0
  set spares 0
  set clocks [dict create]
  while {![string match scan_in* $source]} {
    incr length
    if {[regexp {(^|/)spare_(\d+|hclk)_flop$} [plain_name $source]]} {
      incr spares
    }
    dict set clocks [clock_root $source] 1
    set source [scan_source [[$source findITerm SCD] getNet] cells]
  }
  if {$source ne "scan_in\[$number\]" || [dict size $clocks] != 1} {
    error "chain $number starts at $source on clocks [dict keys $clocks]"
  }
  set clamps 0
  foreach cell $cells {
    if {[string match u_iso/* [plain_name $cell]]} {
      incr clamps
    }
  }
  if {$clamps != ([clock_root $last] eq "clk_it")} {
    error "chain $number passes $clamps clamps"
  }
  if {[first_stage $last]} {
    error "chain $number ends on a synchronizer first stage"
  }
  set clock [lindex [dict keys $clocks] 0]
  puts $report [format "%-5d %-9s %6d %6d  %s" $number $clock $length $spares [plain_name $last]]
  puts $table "$number $clock $length"
  incr spare_total $spares
}
puts $report "spare flops in the chains: $spare_total"
close $report
close $table

estimate_parasitics -placement
report_worst_slack -max

write_db $results/5_stitch.odb
write_def $results/5_stitch.def
write_verilog $results/5_stitch.v
