# Scan chains stitched by location, one clock to a chain

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_clocks [setting scan.chains]
set chain_ports [setting scan.ports [lsearch -all $chain_clocks *]]
set stripe [expr {round([setting scan.stripe] * $dbu)}]

# Scan flops by clock
array set clock_of {}
foreach clock [lsort -unique $chain_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[info exists clock_of([$inst getName])]} {
      error "[$inst getName] is clocked by both $clock_of([$inst getName]) and $clock"
    }
    set clock_of([$inst getName]) $clock
  }
}

# A first synchronizer stage takes its D straight from a register of another
# clock; no chain may end on one.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set name [$source getName]
    if {[info exists ::clock_of($name)]} {
      return [expr {$::clock_of($name) ne $::clock_of([$inst getName])}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# A register whose output reaches a register of another clock, within a few
# gates, is the source of a crossing; a chain that ended on one would take
# that source to a port.
proc crossing_source {inst} {
  set clock $::clock_of([$inst getName])
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set name [$load getName]
        if {[info exists ::clock_of($name)]} {
          if {$::clock_of($name) ne $clock} {
            return 1
          }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return 0
}

# Order by location: stripes across the die, walked back and forth. Within a
# stripe the flops of one clock gate stay together, in the order of their mean
# place, because a hop between two gates' flops crosses the skew between their
# trees and most such hops need hold buffers.
proc snake_order {insts} {
  set groups [dict create]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::stripe}]
    set along [expr {$row % 2 ? -$x : $x}]
    set clock_net [[$inst findITerm CLK] getNet]
    set gate [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
    dict lappend groups [list $row $gate] [list $along $inst]
  }
  set keyed {}
  dict for {key members} $groups {
    lassign $key row gate
    set sum 0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 0]}]
    }
    lappend keyed [list $row [expr {double($sum) / [llength $members]}] $gate $members]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    foreach member [lsort -integer -index 0 [lindex $group 3]] {
      lappend ordered [lindex $member 1]
    }
  }
  return $ordered
}

proc connect_port_to {port_name net} {
  set bterm [$::block findBTerm $port_name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL"} {
    return
  }
  # The tie or buffer that held the output low now drives nothing.
  set driver [$old getFirstOutput]
  if {$driver ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

set gate_out [expr {[setting scan.gate_out no] eq "yes"}]
set report {}
foreach clock [lsort -unique $chain_clocks] {
  set flops {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && [info exists clock_of($name)]
        && $clock_of($name) eq $clock} {
      lappend flops $inst
    }
  }
  set chains [lsearch -all $chain_clocks $clock]
  set ordered [snake_order $flops]
  set count [llength $ordered]
  set parts [llength $chains]

  foreach chain $chains part [lsearch -all $chains *] {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set members [lrange $ordered $first $last]
    if {[llength $members] == 0} {
      error "scan chain $chain on $clock has no flops"
    }

    # Move a synchronizer's first stage off the end of the chain. Behind a gated
    # scan_out, a crossing's source must move too, since its path to the port
    # then runs through logic that the crossing check follows.
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $members $index]
      if {[first_stage $candidate]} {
        continue
      }
      if {$gate_out && [crossing_source $candidate]} {
        continue
      }
      break
    }
    if {$index < 0} {
      error "scan chain $chain holds only synchronizer stages and crossing sources"
    }
    set tail [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $tail]]

    set port [lindex $chain_ports $chain]
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
      }
      set previous [$output getNet]
    }
    connect_port_to "scan_out\[$port\]" $previous
    lappend report "chain $chain: $clock, [llength $members] flops, scan_in\[$port\] to scan_out\[$port\]"
  }
}

# Scan outputs of the block. The chains end on registers without reset, so
# each scan_out is gated by scan_mode and stays low in functional use, as the
# RTL's tied-off ports do. The gate's buffer is kept through repair, since the
# port buffering leaves out a port behind a new gate.
proc gate_scan_out {bterm} {
  set port [regsub -all {[^0-9]} [$bterm getName] ""]
  set net [$bterm getNet]
  # A net that keeps the port's name would merge with the port in the netlist.
  if {[$net getName] eq [$bterm getName]} {
    $net rename "scan_out_ungated_$port"
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    error "[$bterm getName] has no pin"
  }
  set box [[lindex $pins 0] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  $bterm disconnect
  set gate [odb::dbInst_create $::block [$::db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$port"]
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$port"]
  set gated [odb::dbNet_create $::block "scan_out_gated_$port"]
  set buffered [odb::dbNet_create $::block "scan_out_buffered_$port"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$::block findBTerm scan_mode] getNet]
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $buffered
  $bterm connect $buffered
  $buffer setDoNotTouch 1
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

if {$gate_out} {
  foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      gate_scan_out $bterm
    }
  }
  global_connect
}

set chain_file [open $build/4_chains.txt w]
puts $chain_file [join $report "\n"]
close $chain_file
puts [join $report "\n"]
