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

clock_tree_synthesis -root_buf [setting cts.root_buffer] -buf_list [setting cts.buffers] \
  -max_skew [setting cts.max_skew]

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

# Each SRAM clock pin joins the nearest register leaf of the net it came from.
foreach {inst net} $sram_clocks {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best $net
  set best_distance inf
  foreach leaf [register_leaves $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect $best
  puts "[$inst getName]: clock from [$best getName]"
}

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
