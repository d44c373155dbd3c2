# symmetric range of the decision register, wired from always-on spares
# The equalizer's decision register u_eq/dec_data gets bit 0 set where its input is 0x8000:
#   new D[0] = D[0] | (D[15] & ~(D[1] | ... | D[14]))
# D is the register's input after the hold, since synthesis merged the FIFO read mux and the hold
# into one gate level. The gates come from the three free always-on groups nearest the register,
# and keep their places; inputs that the mapping leaves unused stay on their tie nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_report [open $::env(REPORTS_DIR)/eco_spares.txt w]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {hypot($ax - $bx, $ay - $by) / $::dbu}]
}

# the register, bit by bit
set flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_eq\\?/dec_data\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    dict set flops $bit $inst
  }
}
if {[lsort -integer [dict keys $flops]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
  error "u_eq/dec_data has bits [lsort -integer [dict keys $flops]], not 0 to 15"
}
set inputs [dict create]
set x 0.0
set y 0.0
dict for {bit inst} $flops {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no D net"
  }
  dict set inputs $bit $net
  lassign [center $inst] flop_x flop_y
  set x [expr {$x + $flop_x / 16.0}]
  set y [expr {$y + $flop_y / 16.0}]
}
set register_center [list $x $y]
puts $spare_report [format "register u_eq/dec_data, center (%.2f, %.2f) um" [expr {$x / $dbu}] [expr {$y / $dbu}]]

# free always-on groups by distance
# A group is free when every input of its gates is still on one of its tie nets.
set gate_kinds {inv_a inv_b nand nor aoi oai xor buf mux}
proc tie_net {prefix net} {
  return [expr {[string first ${prefix}_tie_ [$net getName]] == 0}]
}

proc group_free {prefix} {
  foreach kind $::gate_kinds {
    set inst [[ord::get_db_block] findInst ${prefix}_$kind]
    if {$inst eq "NULL"} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![tie_net $prefix [$iterm getNet]])} {
        return 0
      }
    }
  }
  return 1
}

set always_on {}
set free {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_nor$} [$inst getName] -> number]} {
    lappend always_on spare_$number
    if {[group_free spare_$number]} {
      lappend free [list [distance_um [center $inst] $register_center] spare_$number]
    }
  }
}
set free [lsort -real -index 0 $free]
if {[llength $free] < 3} {
  error "fewer than three free always-on spare groups"
}
lassign [lmap entry [lrange $free 0 2] {lindex $entry 1}] near second third

# bits by role
# The third group takes the five bits nearest to it, the second the four nearest of the rest, and
# the nearest group the last five, beside bit 0 and bit 15, whose roles are fixed.
proc nearest_bits {group count} {
  set anchor [center [[ord::get_db_block] findInst ${group}_nor]]
  set ranked {}
  foreach bit $::open_bits {
    lappend ranked [list [distance_um [center [dict get $::flops $bit]] $anchor] $bit]
  }
  set chosen [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
  foreach bit $chosen {
    set ::open_bits [lsearch -all -inline -not -exact $::open_bits $bit]
  }
  return $chosen
}
set open_bits {1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set third_bits [nearest_bits $third 5]
set second_bits [nearest_bits $second 4]
set near_bits [nearest_bits $near 5]

# wiring
# Spares and tie nets are dont_touch, which is lifted for the edit and set again after it.
set used {}
set new_nets [dict create]
proc signal {name} {
  if {[string is integer -strict $name]} {
    return [dict get $::inputs $name]
  }
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $::block symmetric_range_$name]
  }
  return [dict get $::new_nets $name]
}
proc hook {group kind pins} {
  set inst [$::block findInst ${group}_$kind]
  $inst setDoNotTouch 0
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
      if {[tie_net $group $old]} {
        $old setDoNotTouch 1
      }
    }
    $iterm connect [signal $name]
  }
  $inst setDoNotTouch 1
  lappend ::used $inst
}

# five bits to one low-active term in the third group
lassign $third_bits a b c d e
hook $third nor [list A $a B $b Y third_zero_pair]
hook $third aoi [list A1 $c A2 $c B1 $d Y third_zero_two]
hook $third mux [list S $e A0 third_zero_pair X third_zero_three]
hook $third nand [list A third_zero_three B third_zero_two Y third_any]

# four bits to one low-active term in the second group
lassign $second_bits a b c d
hook $second nor [list A $a B $b Y second_zero_pair]
hook $second aoi [list A1 $c A2 $c B1 $d Y second_zero_two]
hook $second nand [list A second_zero_pair B second_zero_two Y second_any]

# five bits to one low-active term in the nearest group
lassign $near_bits a b c d e
hook $near nor [list A $a B $b Y near_zero_pair]
hook $near aoi [list A1 $c A2 $c B1 $d Y near_zero_two]
hook $near mux [list S $e A0 near_zero_pair X near_zero_three]
hook $near nand [list A near_zero_three B near_zero_two Y near_any]

# bits 1 to 14 all low with bit 15 high, then bit 0 set
hook $second inv_a [list A second_any Y second_zero]
hook $second mux [list S near_any A0 second_zero X nine_zero]
hook $second oai [list A1 nine_zero B1 15 Y not_floor]
hook $near inv_a [list A 0 Y bit0_low]
hook $near oai [list A1 not_floor A2 third_any B1 bit0_low Y bit0]
set flop [dict get $flops 0]
[$flop findITerm D] disconnect
[$flop findITerm D] connect [signal bit0]

# what was used and what is left
puts $spare_report "groups used $near $second $third"
puts $spare_report "bits into $third: $third_bits; into $second: $second_bits; into $near: $near_bits, 0 and 15"
puts $spare_report [format "%-22s %-16s %10s %10s %12s %12s" spare cell x_um y_um to_bit0_um to_center_um]
foreach inst $used {
  lassign [center $inst] cell_x cell_y
  puts $spare_report [format "%-22s %-16s %10.2f %10.2f %12.1f %12.1f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$cell_x / $dbu}] [expr {$cell_y / $dbu}] [distance_um [center $inst] [center $flop]] \
    [distance_um [center $inst] $register_center]]
}
set left_always_on 0
foreach group $always_on {
  incr left_always_on [group_free $group]
}
set left_region 0
set region_groups 0
foreach inst [$block getInsts] {
  if {[regexp {^u_it\\?/spare_([0-9]+)_nor$} [$inst getName] -> number]} {
    incr region_groups
    incr left_region [group_free [regsub {_nor$} [$inst getName] {}]]
  }
}
puts $spare_report "spare cells used [llength $used]"
puts $spare_report "free groups left: always-on $left_always_on of [llength $always_on], region $left_region of $region_groups"
close $spare_report
puts "symmetric range: [llength $used] spare cells of $near, $second and $third wired into u_eq/dec_data"
