# Output stubs on the spare gates, sourced by the route stage before detailed
# routing (specification, Respin provisions)
#
# A metal-only change may move no via that lands on M1, and may add none: the
# frozen check compares the V1 vias' places. Spare inputs already have theirs,
# on the tie nets, and a change takes them over with the pin. A spare gate's
# output has none, so each gets here a V1 via wholly inside its M1 pin, on the
# M2 track nearest the cell's middle, and a short M2 stub towards the cell's
# centre, on a net of its own (<instance>_<pin>) held by dont_touch. The spare
# flops need none: their QN pins drive the scan chains.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set via12 [$tech findVia VIA12]

# Half sizes of the via's M1 landing and the stub's reach along M2 (dbu)
set landing_x 9
set landing_y 11
set stub_reach 36

set track_ys [[$block findTrackGrid $m2] getGridY]

proc landings {iterm} {
  set points {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer box
    if {[$layer getName] ne "M1"} {
      continue
    }
    set width [expr {[$box xMax] - [$box xMin]}]
    if {$width < 2 * $::landing_x} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach y $::track_ys {
      if {$y - $::landing_y >= [$box yMin] && $y + $::landing_y <= [$box yMax]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

set stubs 0
set skipped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_g\d+_(nand|nor|inv|ao21|mux|flop|ringflop)\d+$} $name]} {
    continue
  }
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
      continue
    }
    set points [landings $iterm]
    if {[llength $points] == 0} {
      lappend skipped $name/[[$iterm getMTerm] getName]
      continue
    }
    # The landing nearest the cell's middle row, the stub towards the cell's centre
    set best [lindex [lsort -integer -index 1 -command {apply {{a b} {expr {$a - $b}}}} \
      [lmap point $points {list $point [expr {abs([lindex $point 1] - $centre_y)}]}]] 0 0]
    lassign $best x y
    set end [expr {$x < $centre_x ? $x + $stub_reach : $x - $stub_reach}]

    set net [odb::dbNet_create $block "${name}_[string tolower [[$iterm getMTerm] getName]]"]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $held
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $m1 ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $via12
    $encoder addPoint $end $y
    $encoder end
    $net setDoNotTouch 1
    incr stubs
  }
}
set stub_report "spare output stubs: $stubs drawn, [llength $skipped] outputs without a landing [lrange $skipped 0 9]"
puts $stub_report
set stub_file [open $build/8_stubs.txt w]
puts $stub_file $stub_report
close $stub_file

# After detailed routing: the stubs whose via the router kept. A spare output
# whose via was taken out has none, and a later change passes that gate over.
proc stub_vias {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set vias 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      incr vias
    }
  }
  return $vias
}

proc count_spare_stubs {} {
  set kept 0
  set lost {}
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^spare_g\d+_[a-z]+\d+_y$} [$net getName]]} {
      continue
    }
    if {[stub_vias $net] == 0} {
      lappend lost [$net getName]
    } else {
      incr kept
    }
  }
  set report "spare output stubs after routing: $kept with their via, [llength $lost] without [lrange $lost 0 9]"
  puts $report
  set file [open $::build/8_stubs.txt a]
  puts $file $report
  close $file
}
