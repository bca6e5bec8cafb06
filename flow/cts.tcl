# Clock tree, then setup and hold repair at both corners

source $::env(FLOW_DIR)/common.tcl

load_design $build/4_placed.odb
set_routing_layers -signal [setting route.min_layer]-[setting route.max_layer]
set_dont_use [setting place.dont_use]
set block [ord::get_db_block]

# The platform prices clock wires at 51 ohm/um, while the tree is routed on M5
# at 19, so the tree is estimated on M5.
set_wire_rc -clock -layer M5

# SRAM clock pins come off the clock nets before the tree is built. The tree
# builder would otherwise give the macros a tree of their own, clocked well
# before the registers that feed them.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_clocks $inst [$pin getNet]
  $pin disconnect
}

clock_tree_synthesis -root_buf [setting cts.root_buffer] -buf_list [setting cts.buffers]

# Register leaves below a clock net, through buffers and inverter pairs of the
# tree but never through a clock gate
proc register_leaves {net} {
  set leaves {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master -> kind]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next [expr {$inverted ^ ($kind ne "BUF")}]
        }
      } elseif {[regexp {^(SDFH|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers > 0 && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each SRAM clock pin gets a copy of the nearest register leaf buffer of the
# net it came from, fed from that buffer's input and placed at the pin. Hung on
# the leaf net itself, the pins of a row of SRAMs made a wire of a hundred
# microns that put them some 400 ps behind the registers.
set dbu [$block getDbUnitsPerMicron]
foreach {inst net} $sram_clocks {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach leaf [register_leaves $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $pin connect $net
    puts "[$inst getName]: clock on [$net getName], which has no register leaf"
    continue
  }
  # The buffer and its net get different names, since a Verilog netlist
  # written from the database puts instances and nets in one name space.
  set name "[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_$name"]
  set branch [odb::dbNet_create $block "sram_clock_$name"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts "[$inst getName]: clock from a copy of [$best getName], [format %.1f [expr {$best_distance / $dbu}]] um away"
}
global_connect
detailed_placement

# Constraints again, now with propagated clocks and port budgets from the
# registers' mean arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair at both corners
repair_design
repair_timing -setup -setup_margin [setting cts.setup_margin]
repair_timing -hold -hold_margin [setting cts.hold_margin]
detailed_placement
check_placement
check_supplies
check_constraints

write_stage 6_cts

estimate_parasitics -placement
report_clock_skew > $build/6_cts_skew.txt
stage_figures 6_cts
