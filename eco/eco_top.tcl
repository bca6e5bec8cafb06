# Respin layout change on the routed top: the switchover waits for a frame boundary

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
load_design $::env(ECO_START)
set started [clock milliseconds]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m1 [$tech findLayer M1]
set via12 [$tech findVia VIA12]
set min_layer [setting route.min_layer]
set max_layer [setting route.max_layer]
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Gate-level form of the change
# The state machine's next-state logic reads the period boundary on one net,
# found below by its function (started, and cycle at 511). The change puts a
# qualified copy of it in its place there, and only there:
#   notice_boundary = boundary & (period == 254 | state past ARMED)
# With the state in IDLE or ARMED that is the patch's notice_boundary. In
# NOTICE, FLIPPED and DRAIN (and the unused codes) it equals the plain
# boundary, so those transitions and the page register, which toggles in
# NOTICE alone, keep their behaviour. Past ARMED is bit 1 or bit 2 of the state
# (IDLE 0, ARMED 1, NOTICE 2, FLIPPED 3, DRAIN 4). Registers give QN alone, so
# every register input below is the complement of the register.
#
# Each AO22 has its A pins on one M2 track and its B pins on the next, so
# paired inputs make it an OR gate (the qualifier, which is not time-critical).
# An AO21 cannot serve, since the vias of A2 and B sit 54 nm apart on one
# track (see line_end_conflict). The boundary itself takes a NAND2 and an
# inverter: on the final base top, the nearest AO22 that could serve as the
# AND gate stood 39 um from the state machine, and its wire left 1.8 ps of
# setup slack.
set change frame_boundary_switchover
set gates {
  respin_period_76        nor  {A reg:u_timebase.period[7]   B reg:u_timebase.period[6]}
  respin_period_54        nor  {A reg:u_timebase.period[5]   B reg:u_timebase.period[4]}
  respin_period_32        nor  {A reg:u_timebase.period[3]   B reg:u_timebase.period[2]}
  respin_period_0         inv  {A reg:u_timebase.period[0]}
  respin_period_10        nor  {A reg:u_timebase.period[1]   B respin_period_0}
  respin_period_high_n    nand {A respin_period_76           B respin_period_54}
  respin_period_low_n     nand {A respin_period_32           B respin_period_10}
  respin_period_254       nor  {A respin_period_high_n       B respin_period_low_n}
  respin_past_armed       nand {A reg:u_timebase.switch_state[1]  B reg:u_timebase.switch_state[2]}
  respin_notice_open      mux  {A1 respin_period_254  A2 respin_period_254  B1 respin_past_armed  B2 respin_past_armed}
  respin_notice_gate_n    nand {A boundary                   B respin_notice_open}
  respin_notice_boundary  inv  {A respin_notice_gate_n}
}
# Gates on the boundary's own path, the latest arrival into the state machine
set boundary_path {respin_notice_gate_n respin_notice_boundary}
set gate_limit [expr {[info exists ::env(ECO_GATE_LIMIT)] ? $::env(ECO_GATE_LIMIT) : 30}]
set spare_masters {nand NAND2x1_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R inv INVx1_ASAP7_75t_R mux AO22x1_ASAP7_75t_R}

# Registers whose next state the qualified boundary feeds
set state_register u_timebase.switch_state
set boundary_readers {u_timebase.switch_state u_timebase.page}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# RTL name of a register instance: the name less synthesis's cell suffix
proc register_name {inst} {
  return [string map {\\ ""} [regsub {\$.*$} [$inst getName] ""]]
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}]
}

# A register by its RTL name: the one flop whose instance name is that name and
# the cell type that synthesis appended
proc register_inst {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[register_name $inst] eq $name && [is_register $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc register_output {name} {
  set iterm [[register_inst $name] findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: register $name has no QN net"
  }
  return [$iterm getNet]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Logic function of each cell's output, from the timing library, as a Tcl
# expression over the array v of its input pins
set functions [dict create]
proc cell_function {master} {
  if {![dict exists $::functions $master]} {
    set found ""
    foreach pin [get_lib_pins -quiet */$master/*] {
      if {[get_property $pin direction] eq "output"} {
        set found [get_property $pin function]
        break
      }
    }
    if {$found eq ""} {
      error "eco: no function for $master in the timing library"
    }
    set expression [string map {* " && " + " || " ^ " ^ "} $found]
    dict set ::functions $master [regsub -all {\m([A-Z][A-Z0-9]*)\M} $expression {$v(\1)}]
  }
  return [dict get $::functions $master]
}

# The combinational fan-in of a net, down to registers, ports and blocks: its
# nets in order from the inputs, and the register outputs it reads
proc fanin_cone {net} {
  set ::cone_order {}
  set ::cone_leaves [dict create]
  set ::cone_seen [dict create]
  fanin_walk $net
  return $::cone_order
}

proc fanin_walk {net} {
  set name [$net getName]
  if {[dict exists $::cone_seen $name]} {
    return
  }
  dict set ::cone_seen $name 1
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || [is_register [$driver getInst]] || [[[$driver getInst] getMaster] isBlock]} {
    dict set ::cone_leaves $name [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    return
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      fanin_walk [$iterm getNet]
    }
  }
  lappend ::cone_order $net
}

# Values of the cone's nets for one set of leaf values
proc evaluate {order leaves} {
  set values $leaves
  foreach net $order {
    set inst [[driver_iterm $net] getInst]
    array unset v
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
        set v([[$iterm getMTerm] getName]) [expr {$input eq "NULL" ? 0 : [dict get $values [$input getName]]}]
      }
    }
    dict set values [$net getName] [expr [cell_function [[$inst getMaster] getName]]]
  }
  return $values
}

# Fan-in of the state registers' D pins, into ::next_order (nets from the
# inputs on) and ::next_leaves
proc next_state_cone {} {
  set ::next_order {}
  set ::next_leaves [dict create]
  set seen [dict create]
  foreach bit {0 1 2} {
    set root [[[register_inst "$::state_register\[$bit\]"] findITerm D] getNet]
    foreach net [fanin_cone $root] {
      if {![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        lappend ::next_order $net
      }
    }
    set ::next_leaves [dict merge $::next_leaves $::cone_leaves]
  }
}

# Random leaf values, with the registers named in bits (RTL name to state)
# held. A register drives its QN, the complement of its state.
proc sample_leaves {bits} {
  set values [dict create]
  dict for {name inst} $::next_leaves {
    set bit [expr {rand() < 0.5}]
    if {$inst ne "" && [is_register $inst]} {
      set register [register_name $inst]
      if {[dict exists $bits $register]} {
        set bit [dict get $bits $register]
      }
      set bit [expr {!$bit}]
    }
    dict set values $name $bit
  }
  return $values
}

# The period boundary: the net of the next-state logic that is high exactly
# when the timebase has started and cycle is 511. Half the samples hold
# started and cycle there, some of them less one bit, and only the nets that
# agree on every sample are kept.
proc find_boundary {} {
  set key_registers [concat u_timebase.started [lmap bit {0 1 2 3 4 5 6 7 8} {string cat u_timebase.cycle "\[$bit\]"}]]
  set read [lmap inst [dict values $::next_leaves] {expr {$inst ne "" && [is_register $inst] ? [register_name $inst] : [continue]}}]
  foreach register $key_registers {
    if {$register ni $read} {
      error "eco: the state machine's next-state logic does not read $register"
    }
  }

  set candidates [lmap net $::next_order {$net getName}]
  for {set sample 0} {$sample < 400} {incr sample} {
    set bits [dict create]
    if {$sample % 2 == 0} {
      set spoiled [expr {$sample % 8 == 0 ? int(rand() * 10) : -1}]
      foreach register $key_registers index [lsearch -all $key_registers *] {
        dict set bits $register [expr {$index != $spoiled}]
      }
    } else {
      foreach register $key_registers {
        dict set bits $register [expr {rand() < 0.5}]
      }
    }
    set expected [expr {[tcl::mathop::+ {*}[dict values $bits]] == 10}]
    set values [evaluate $::next_order [sample_leaves $bits]]
    set candidates [lmap name $candidates {expr {[dict get $values $name] == $expected ? $name : [continue]}}]
  }

  # Buffered copies match too; the boundary is the one driven from logic.
  set found {}
  foreach name $candidates {
    set driver [[driver_iterm [$::block findNet $name]] getInst]
    set source_net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {[$source_net getName] ni $candidates} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] nets of the state machine's fan-in act as the period boundary: $found"
  }
  return [list [$::block findNet [lindex $found 0]] [lmap name $candidates {$::block findNet $name}]]
}

# Registers that an input pin reaches through logic
proc fanout_registers {iterm} {
  set registers [dict create]
  set pending [list [output_iterm [$iterm getInst]]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending output]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [dict exists $seen [[$output getNet] getName]]} {
      continue
    }
    dict set seen [[$output getNet] getName] 1
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[is_register $inst] || [[$inst getMaster] isBlock]} {
        dict set registers [regsub {\[\d+\]$} [register_name $inst] ""] 1
      } else {
        lappend pending [output_iterm $inst]
      }
    }
  }
  return [dict keys $registers]
}

# The boundary's loads in the state machine: each pin whose logic reaches a
# state register. Such logic may reach no register but the state and the page.
proc state_machine_loads {boundary copies} {
  set loads {}
  set copy_names [lmap net $copies {$net getName}]
  foreach net $copies {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [output_iterm [$iterm getInst]]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getName] in $copy_names} {
        continue
      }
      set reached [fanout_registers $iterm]
      if {$::state_register ni $reached} {
        continue
      }
      foreach register $reached {
        if {$register ni $::boundary_readers} {
          error "eco: boundary load [pin_name $iterm] also feeds $register"
        }
      }
      if {$net ne $boundary} {
        error "eco: boundary load [pin_name $iterm] hangs on the buffered copy [$net getName]"
      }
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    error "eco: the boundary [$boundary getName] has no load in the state machine"
  }
  return $loads
}

# V1 vias of a wire, as points
proc wire_vias {wire} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_JUNCTION]} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA && [$decoder getTechVia] eq $::via12} {
      lappend points $point
    } elseif {$opcode == $::odb::dbWireDecoder_VIA && [[[$decoder getVia] getBottomLayer] getName] eq "M1"} {
      error "eco: [[$wire getNet] getName] holds a generated via on V1, which this script does not read"
    }
  }
  return $points
}

# Every V1 via of the block with its net, to hold M1 against
proc via_snapshot {} {
  set vias [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach point [wire_vias $wire] {
        dict lappend vias $point [$net getName]
      }
    }
  }
  return $vias
}

# A via's M1 landing (18 by 22 nm) wholly inside one of a pin's M1 shapes
proc lands_in {iterm x y} {
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer box
    if {$layer eq $::m1 && $x - 9 >= [$box xMin] && $x + 9 <= [$box xMax]
        && $y - 11 >= [$box yMin] && $y + 11 <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc pin_via {iterm} {
  set net [$iterm getNet]
  set wire [expr {$net eq "NULL" ? "NULL" : [$net getWire]}]
  if {$wire eq "NULL"} {
    error "eco: [pin_name $iterm] has no wire"
  }
  foreach point [wire_vias $wire] {
    if {[lands_in $iterm {*}$point]} {
      return $point
    }
  }
  error "eco: no via inside [pin_name $iterm] on [$net getName]"
}

# A box less an opening in it, as up to four boxes
proc subtract_box {box open} {
  lassign $box x0 y0 x1 y1
  lassign $open ox0 oy0 ox1 oy1
  if {$ox0 >= $x1 || $ox1 <= $x0 || $oy0 >= $y1 || $oy1 <= $y0} {
    return [list $box]
  }
  set parts {}
  if {$ox0 > $x0} {
    lappend parts [list $x0 $y0 $ox0 $y1]
  }
  if {$ox1 < $x1} {
    lappend parts [list $ox1 $y0 $x1 $y1]
  }
  set left [expr {max($x0, $ox0)}]
  set right [expr {min($x1, $ox1)}]
  if {$oy0 > $y0} {
    lappend parts [list $left $y0 $right $oy0]
  }
  if {$oy1 < $y1} {
    lappend parts [list $left $oy1 $right $y1]
  }
  return $parts
}

# Pins with a shape of their own on M2 (a scan flop's D) are reached without a V1 via.
proc pin_on_m2 {iterm} {
  foreach geometry [$iterm getGeometries] {
    if {[[lindex $geometry 0] getName] eq "M2"} {
      return 1
    }
  }
  return 0
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# dont_touch holds the spare cells and tie nets, so it is lifted for the edit alone.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set held_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held_old
  }
  set held_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
}

# Free spares: every input still on its group's tie net, and the output on
# its own stub net, whose via the base layout placed inside the pin.
proc free_spares {} {
  set spares [dict create]
  set roles [join [dict keys $::spare_masters] |]
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_g\\d+_($roles)\\d+\$" [$inst getName] -> role]} {
      continue
    }
    if {[[$inst getMaster] getName] ne [dict get $::spare_masters $role]} {
      error "eco: [$inst getName] is not a [dict get $::spare_masters $role]"
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set free [expr {$free && $net ne "NULL" && [string match spare_g*_tie_net* [$net getName]]}]
      } elseif {[$iterm isOutputSignal]} {
        set free [expr {$free && $net ne "NULL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] == 1
          && ![catch {pin_via $iterm}]}]
      }
    }
    if {$free} {
      dict lappend spares $role $inst
    } else {
      incr ::spares_taken
    }
  }
  return $spares
}

# Vias of the same net that sit side by side on one M2 track are joined by
# its wire. Once they belong to different nets, their M2 landings face each
# other end to end, and closer than two landings and the end-of-line space
# (59 nm) no routing can mend that. A spare is passed over when one of its
# moved pins would leave such a pair behind.
set line_end_reach 59
proc line_end_conflict {moves} {
  foreach move $moves {
    lassign $move point old new
    lassign $point x y
    foreach neighbour [dict get $::vias_by_track $y] {
      lassign $neighbour other_x other_nets
      if {$other_x == $x || abs($other_x - $x) >= $::line_end_reach || $old ni $other_nets} {
        continue
      }
      set other_new [lsearch -inline -index 0 [concat $moves $::fixed_moves] [list $other_x $y]]
      if {$other_new eq "" || [lindex $other_new 2] ne $new} {
        return "$point $other_x"
      }
    }
  }
  return ""
}

proc spare_moves {inst pins} {
  set moves {}
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    lappend moves [list [pin_via $iterm] [[$iterm getNet] getName] [[gate_input_net $source] getName]]
  }
  return $moves
}

# Wiring faults by the tool layer's check, which the tools' make include names
proc wiring_faults {} {
  if {![info exists ::env(WIRING_CHECK_HOOK)] || $::env(WIRING_CHECK_HOOK) eq ""} {
    error "eco: no wiring check (WIRING_CHECK_HOOK) from the tool layer"
  }
  source $::env(WIRING_CHECK_HOOK)
  return $::wiring_faults
}

# Snapshots for the checks at the end
set wiring_faults_before [wiring_faults]
set vias_before [via_snapshot]
set wires_before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wires_before [$net getName] [list [$wire getLength] [$wire count]]
  }
}

set vias_by_track [dict create]
dict for {point names} $vias_before {
  dict lappend vias_by_track [lindex $point 1] [list [lindex $point 0] $names]
}

# Boundary and the pins of the state machine that read it
expr {srand(7)}
next_state_cone
lassign [find_boundary] boundary boundary_copies
set readers [state_machine_loads $boundary $boundary_copies]
puts "eco: period boundary on [$boundary getName] ([llength $boundary_copies] nets with its function),\
 read by the state machine at [join [lmap iterm $readers {pin_name $iterm}] {, }]"

set spares_taken 0
set line_end_rejects 0
set spares [free_spares]
dict for {role list} $spares {
  puts "eco: [llength $list] free $role spares"
}
puts "eco: $spares_taken spares without an output stub or already in use"

# Nets of the change
set nets [dict create boundary $boundary]
proc gate_input_net {source} {
  if {[string match reg:* $source]} {
    return [register_output [string range $source 4 end]]
  }
  return [dict get $::nets $source]
}

proc source_point {source} {
  if {[string match reg:* $source]} {
    return [centre [register_inst [string range $source 4 end]]]
  }
  if {$source eq "boundary"} {
    return [centre [[driver_iterm $::boundary] getInst]]
  }
  return [dict get $::location $source]
}

# The state machine's pins leave the boundary for the last gate's output.
set last_gate [lindex $gates end-2]
set fixed_moves [lmap iterm $readers {list [pin_via $iterm] [$boundary getName] $last_gate}]
set conflict [line_end_conflict $fixed_moves]
if {$conflict ne ""} {
  error "eco: the state machine's boundary pins leave facing line ends on M2 at $conflict"
}

# Spares nearest the drivers of each gate's inputs, gate by gate in table
# order, so that the later gates see where the earlier ones went.
set used [dict create]
set location [dict create]
set placement [dict create]
# The gates on the boundary's path are measured from the boundary's driver
# and the state machine's pins alone: the other input changes only with the
# period and the state, a cycle ahead, and can take the longer wire.
foreach {name role pins} $gates {
  set points [lmap {pin source} $pins {source_point $source}]
  if {$name in $boundary_path} {
    set points [list [source_point boundary]]
    foreach iterm $readers {
      lappend points [centre [$iterm getInst]]
    }
  }
  set anchor_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set anchor_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set candidates {}
  foreach inst [expr {[dict exists $spares $role] ? [dict get $spares $role] : {}}] {
    if {![dict exists $used [$inst getName]]} {
      lassign [centre $inst] x y
      lappend candidates [list $inst [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]]
    }
  }
  set best NULL
  foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate inst distance
    if {[line_end_conflict [spare_moves $inst $pins]] eq ""} {
      set best $inst
      set best_distance $distance
      break
    }
    incr line_end_rejects
  }
  if {$best eq "NULL"} {
    error "eco: no free $role spare for $name, with its inputs on a tie net and a via on its output"
  }
  dict set used [$best getName] $name
  dict set location $name [centre $best]
  set net [[output_iterm $best] getNet]
  $net setDoNotTouch 0
  $net rename $name
  dict set nets $name $net
  dict set placement $name [list $best $best_distance]
  puts [format "eco: %-22s %-4s %s, %.1f um from its inputs' drivers" $name $role [$best getName] [um $best_distance]]
}
puts "eco: $line_end_rejects nearer spares passed over for facing line ends on M2"
if {[dict size $used] >= $gate_limit} {
  error "eco: $change takes [dict size $used] gates, the limit is under $gate_limit"
}

# Where each pin of the nets that the change touches is reached from M2, read
# before any pin moves: the via inside it, or none for a pin with its own M2 shape
set touched [dict create]
foreach {name role pins} $gates {
  set inst [lindex [dict get $placement $name] 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
  foreach {pin source} $pins {
    set net [gate_input_net $source]
    dict set touched [$net getName] $net
  }
}
source [file join [file dirname [info script]] hold_m1.tcl]
set windows [hold_windows $touched 10]

# Rewiring
# Each spare input keeps the via that its tie net reached it by, and so does
# each state machine pin that leaves the boundary: the via passes to the new
# net, and the router joins it above M1. A net that loses pins keeps only the
# vias of the pins that stay on it, and is routed again between them.
global_route -start_incremental

set seeds [dict create]
set rebuilt [dict create]
proc take_pin {iterm net} {
  set old [$iterm getNet]
  if {![pin_on_m2 $iterm]} {
    dict lappend ::seeds [$net getName] [pin_via $iterm]
  }
  if {$old ne "NULL"} {
    dict set ::rebuilt [$old getName] $old
  }
  move_pin $iterm $net
}

foreach {name role pins} $gates {
  set inst [lindex [dict get $placement $name] 0]
  foreach {pin source} $pins {
    take_pin [$inst findITerm $pin] [gate_input_net $source]
  }
}
set reader_names [lmap iterm $readers {pin_name $iterm}]
foreach iterm $readers {
  take_pin $iterm [dict get $nets $last_gate]
}

# A tie net that lost all its loads keeps its via and a short stub along its
# old wire, so that the router does not take the lone via away.
set stub_reach 36
proc rebuild_wire {net} {
  set wire [$net getWire]
  set keep {}
  foreach point [wire_vias $wire] {
    lassign $point x y
    foreach iterm [$net getITerms] {
      if {[lands_in $iterm $x $y]} {
        lappend keep $point
        break
      }
    }
  }
  set lone [expr {[llength [$net getITerms]] == 1}]
  set stubs {}
  if {$lone} {
    set stubs [stub_directions $wire $keep]
  }
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach point $keep {
    lassign $point x y
    $encoder newPath $::m1 ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $::via12
    if {$lone} {
      $encoder addPoint [expr {$x + [dict get $stubs $point] * $::stub_reach}] $y
    }
  }
  $encoder end
  return [llength $keep]
}

# The side on which the old wire left each via on M2 (+1 or -1)
proc stub_directions {wire points} {
  set directions [dict create]
  foreach point $points {
    dict set directions $point 1
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set layer ""
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set previous [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$layer eq "M2" && $previous ne "" && [lindex $previous 1] == [lindex $point 1]} {
        foreach {from to} [list $previous $point $point $previous] {
          if {[dict exists $directions $from] && [lindex $to 0] != [lindex $from 0]} {
            dict set directions $from [expr {[lindex $to 0] > [lindex $from 0] ? 1 : -1}]
          }
        }
      }
      set previous $point
    }
  }
  return $directions
}

dict for {name net} $rebuilt {
  set kept [rebuild_wire $net]
  puts "eco: $name keeps $kept vias for [llength [$net getITerms]] pins"
}

# The taken vias join the wires of their new nets.
dict for {name points} $seeds {
  set net [$block findNet $name]
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  foreach point $points {
    lassign $point x y
    $encoder newPath $m1 ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $via12
  }
  $encoder end
}

global_route -end_incremental

# The router places a pin's via where it likes, and M1 must not change. V1
# blockages over the held pins leave each one an opening at its old via, for
# the routing of this change alone (eco/hold_m1.tcl).
set blockages [hold_blockages $windows]

file delete -force $build/eco_drc.rpt
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -output_drc $build/eco_drc.rpt
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
set violations 0
if {[file exists $build/eco_drc.rpt]} {
  set drc_file [open $build/eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $drc_file]]
  close $drc_file
}
set antenna_nets [check_antennas]
set wiring_faults [wiring_faults]
check_placement
check_supplies

# M1 held: every V1 via stays where it was, whichever net now owns it.
set vias_after [via_snapshot]
set vias_added [lmap point [dict keys $vias_after] {expr {[dict exists $vias_before $point] ? [continue] : $point}}]
set vias_removed [lmap point [dict keys $vias_before] {expr {[dict exists $vias_after $point] ? [continue] : $point}}]

# Nets whose wires changed, and the longest wire of the change
set rerouted {}
foreach net [$block getNets] {
  set wire [$net getWire]
  set now [expr {$wire eq "NULL" ? {} : [list [$wire getLength] [$wire count]]}]
  set name [$net getName]
  set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
  if {$now ne $before} {
    lappend rerouted $name
  }
}
set longest 0
set longest_net ""
dict for {name net} $nets {
  if {$name eq "boundary"} {
    continue
  }
  set length [um [[$net getWire] getLength]]
  if {$length > $longest} {
    set longest $length
    set longest_net $name
  }
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

write_db $build/$level.odb
write_def $build/$level.def
write_netlist $build/$level.v
read_extracted_parasitics $build/$level.spef

# Report
set report [open $build/eco_report.txt w]
puts $report "Change $change on $level, from $::env(ECO_START)"
puts $report ""
puts $report [format "%-22s %-5s %-22s %8s" gate type spare "from (um)"]
foreach {name role pins} $gates {
  lassign [dict get $placement $name] inst distance
  puts $report [format "%-22s %-5s %-22s %8.1f" $name $role [$inst getName] [um $distance]]
}
puts $report ""
puts $report "gates: [dict size $used] (limit under $gate_limit)"
puts $report "period boundary: [$boundary getName], state machine pins moved to $last_gate: [join $reader_names {, }]"
puts $report "nets rerouted: [llength $rerouted]"
foreach name [lsort $rerouted] {
  set wire [[$block findNet $name] getWire]
  puts $report [format "  %-40s %8.2f um" $name [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]]
}
puts $report [format "longest new wire: %s, %.2f um" $longest_net $longest]
puts $report "V1 vias added: [llength $vias_added], removed: [llength $vias_removed]"
foreach point [lrange [concat $vias_added $vias_removed] 0 19] {
  puts $report "  $point"
}
puts $report "router violations: $violations, antenna nets: $antenna_nets, wiring faults: $wiring_faults ($wiring_faults_before before)"
puts $report [format "run time: %.1f s" $seconds]
close $report

stage_figures eco [dict create change $change gates [dict size $used] nets_rerouted [llength $rerouted] \
  longest_wire_um [format %.2f $longest] vias_added [llength $vias_added] vias_removed [llength $vias_removed] \
  drc $violations antenna_nets $antenna_nets wiring_faults $wiring_faults eco_seconds [format %.1f $seconds]]

if {[llength $vias_added] || [llength $vias_removed] || $violations || $wiring_faults > $wiring_faults_before} {
  error "eco: the change is not clean, see $build/eco_report.txt"
}
