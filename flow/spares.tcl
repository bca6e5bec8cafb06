# Spare groups for the metal-only respin (specification, Respin provisions)
#
# Sourced by place.tcl after global placement and before the scan chains are
# stitched, so that the spare flops join the chains of their clock. Groups
# stand on a staggered grid over the rows; a group is added where a stretch of
# rows is still farther from every group than the reach allows (beside macros,
# at the ends of channels). Each group holds whole sets of cells, as many as
# the level's share of spare area needs:
#   gates: NAND2, NOR2, inverter, AND-OR (AO21) and a mux (AO22 with one of
#          the inverters on its select), held by dont_touch;
#   flops: scan flops on the level's clk net, which the tree builder reaches and
#          scan_stitch.tcl puts into the clk chains;
#   ties:  every spare input is tied low through a tie cell of its group.
# The group nearest the ring node also holds scan flops on ring_clk.
# Names: spare_g<NNN>_<role><index>, which the spare target script reads.

set spare_pitch [setting spares.pitch]
set spare_reach [setting spares.reach]
set spare_share [setting spares.share]
set spare_set [setting spares.set]
set spare_ring_flops [setting spares.ring_flops]
set spare_ring_node [setting spares.ring_node]
set spare_flop_reach [setting spares.flop_reach]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Free stretches of rows: the rows left after the macros were cut out of them
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] $row]
}
if {[llength $segments] == 0} {
  error "spares: the block has no rows"
}
set site_width [um [[[lindex $segments 0 4] getSite] getWidth]]
set row_height [um [[[lindex $segments 0 4] getSite] getHeight]]

# The point of a row nearest to (x, y), and its Manhattan distance
proc nearest_row_point {x y} {
  set best {}
  set best_distance 1e30
  foreach segment $::segments {
    lassign $segment x0 x1 y0 y1
    set px [expr {$x < $x0 ? $x0 : ($x > $x1 ? $x1 : $x)}]
    set distance [expr {abs($px - $x) + abs($y0 - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $y0 $segment]
    }
  }
  return [list $best_distance {*}$best]
}

# Cells of one set and its area
set set_cells {}
set set_area 0.0
set set_width 0.0
foreach {role master count} $spare_set {
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "spares: no master $master"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend set_cells [list $role $lib_master]
    set set_area [expr {$set_area + [um [$lib_master getWidth]] * [um [$lib_master getHeight]]}]
    set set_width [expr {$set_width + [um [$lib_master getWidth]]}]
  }
}

# Standard-cell area of the level so far (taps included, blocks and macros not)
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Group positions: a staggered grid over the rows' extent, each point moved to
# its nearest row. Points with no row within half a pitch are dropped and
# left to the fill below.
set x_low 1e30
set x_high -1e30
set y_low 1e30
set y_high -1e30
foreach segment $segments {
  lassign $segment x0 x1 y0 y1
  set x_low [expr {min($x_low, $x0)}]
  set x_high [expr {max($x_high, $x1)}]
  set y_low [expr {min($y_low, $y0)}]
  set y_high [expr {max($y_high, $y1)}]
}

# A group spans about two rows and half a set's width; its distance to a
# point is taken from that box.
set group_span [expr {$set_width / 2.0}]
set groups {}
proc distance_to_groups {x y} {
  set best 1e30
  foreach group $::groups {
    lassign $group gx gy
    set dx [expr {$x < $gx ? $gx - $x : ($x > $gx + $::group_span ? $x - $gx - $::group_span : 0.0)}]
    set dy [expr {$y < $gy ? $gy - $y : ($y > $gy + 2 * $::row_height ? $y - $gy - 2 * $::row_height : 0.0)}]
    set distance [expr {$dx + $dy}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Keep a group inside its stretch of row, with room for its span.
proc add_group {x y segment} {
  lassign $segment x0 x1
  set gx [expr {min(max($x - $::group_span / 2.0, $x0), $x1 - $::group_span)}]
  set gx [expr {max($gx, $x0)}]
  lappend ::groups [list $gx $y]
}

set grid_points 0
set row_index 0
for {set y [expr {$y_low + $spare_pitch / 2.0}]} {$y < $y_high} {set y [expr {$y + $spare_pitch}]} {
  set offset [expr {$row_index % 2 ? $spare_pitch / 2.0 : 0.0}]
  for {set x [expr {$x_low + $spare_pitch / 4.0 + $offset}]} {$x < $x_high} {set x [expr {$x + $spare_pitch}]} {
    lassign [nearest_row_point $x $y] distance px py segment
    if {$distance > $spare_pitch / 2.0} {
      continue
    }
    if {[distance_to_groups $px $py] < $spare_pitch / 2.0} {
      continue
    }
    add_group $px $py $segment
    incr grid_points
  }
  incr row_index
}

# Fill: walk the rows (every fourth one, about 1 um apart) and add a group
# wherever a point is still farther than the reach.
set fill_points 0
set sampled_rows [lsort -real -index 2 $segments]
set row_y_seen {}
foreach segment $sampled_rows {
  lassign $segment x0 x1 y0
  set row_number [expr {round(($y0 - $y_low) / $row_height)}]
  if {$row_number % 4 != 0 && $y0 + $row_height < $y_high} {
    continue
  }
  for {set x $x0} {$x <= $x1 + 1e-6} {set x [expr {$x + 1.0}]} {
    set px [expr {min($x, $x1)}]
    if {[distance_to_groups $px $y0] > $spare_reach} {
      add_group $px $y0 $segment
      incr fill_points
    }
  }
}

set group_count [llength $groups]

# The ring node's group: the one nearest the centre of the node's cells
set node_x 0.0
set node_y 0.0
set node_cells 0
foreach inst [$block getInsts] {
  if {[string match "${spare_ring_node}*" [$inst getName]]} {
    lassign [$inst getLocation] ix iy
    set node_x [expr {$node_x + [um $ix]}]
    set node_y [expr {$node_y + [um $iy]}]
    incr node_cells
  }
}
if {$node_cells == 0} {
  error "spares: no cells of the ring node $spare_ring_node"
}
set node_x [expr {$node_x / $node_cells}]
set node_y [expr {$node_y / $node_cells}]
set ring_group -1
set best 1e30
foreach group $groups index [lsearch -all $groups *] {
  lassign $group gx gy
  set distance [expr {abs($gx - $node_x) + abs($gy - $node_y)}]
  if {$distance < $best} {
    set best $distance
    set ring_group $index
  }
}

# Spare flops go only where clk leaves already run: a group holds flops when
# a register of the level on clk stands within the flop reach (um). At the
# top, groups in the channels and edge rows then hold gates alone, since a
# flop there would pull a new branch of the top's tree across the die.
set clk_sinks {}
foreach cell [all_registers -clock clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] ix iy
  lappend clk_sinks [list [um $ix] [um $iy]]
}
proc near_clk_sink {x y} {
  foreach sink $::clk_sinks {
    lassign $sink sx sy
    if {abs($sx - $x) + abs($sy - $y) <= $::spare_flop_reach} {
      return 1
    }
  }
  return 0
}

# Sets: one in every group, then one more at a time, round the groups, until
# the spares make up their share of the cell area. A group without flops holds
# the set's gates and ties alone.
set gate_area 0.0
foreach cell $set_cells {
  lassign $cell role master
  if {$role ne "flop"} {
    set gate_area [expr {$gate_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set group_sets {}
set group_flops {}
set planned 0.0
foreach group $groups {
  set with_flops [near_clk_sink {*}$group]
  lappend group_flops $with_flops
  lappend group_sets 1
  set planned [expr {$planned + ($with_flops ? $set_area : $gate_area)}]
}
set wanted [expr {$spare_share / 100.0 * $cell_area}]
for {set turn 0} {$planned < $wanted} {incr turn} {
  set index [expr {$turn % $group_count}]
  lset group_sets $index [expr {[lindex $group_sets $index] + 1}]
  set planned [expr {$planned + ([lindex $group_flops $index] ? $set_area : $gate_area)}]
}
set total_sets [tcl::mathop::+ {*}$group_sets]

# Nets the spares hang on
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on port $name"
  }
  return [$bterm getNet]
}
set clk_net [port_net clk]
set ring_clk_net [port_net ring_clk]
set scan_en_net [port_net scan_en]

# Cells of a group, laid along two rows from the group's corner; the detailed
# placer settles them on legal sites.
proc place_spare {inst x y} {
  set snapped [expr {round($x / $::site_width) * $::site_width}]
  lassign [nearest_row_point $snapped $y] distance px py segment
  set row [lindex $segment 4]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {round($px * $::dbu)}] [expr {round($py * $::dbu)}]
  $inst setPlacementStatus PLACED
}

set created 0
set flop_groups 0
set spare_area 0.0
set tie_nets {}
foreach group $groups index [lsearch -all $groups *] {
  lassign $group gx gy
  set prefix [format "spare_g%03d_" $index]
  set cells {}
  set sets [lindex $group_sets $index]
  set with_flops [lindex $group_flops $index]
  if {$with_flops} {
    incr flop_groups
  }
  for {set copy 0} {$copy < $sets} {incr copy} {
    foreach cell $set_cells {
      if {$with_flops || [lindex $cell 0] ne "flop"} {
        lappend cells $cell
      }
    }
  }
  if {$index == $ring_group} {
    for {set flop 0} {$flop < $spare_ring_flops} {incr flop} {
      lappend cells [list ringflop [$db findMaster SDFHx1_ASAP7_75t_R]]
    }
  }

  # Ties first: each drives the inputs of the cells that follow it.
  array unset spare_count
  set tie_net NULL
  set along 0.0
  set lane 0
  foreach cell $cells {
    lassign $cell role master
    if {![info exists spare_count($role)]} {
      set spare_count($role) 0
    }
    set inst [odb::dbInst_create $block $master "$prefix$role$spare_count($role)"]
    incr spare_count($role)
    set width [um [$master getWidth]]
    place_spare $inst [expr {$gx + $along}] [expr {$gy + $lane * $row_height}]
    set along [expr {$along + $width}]
    if {$along > $group_span} {
      set along 0.0
      incr lane
    }
    set spare_area [expr {$spare_area + $width * [um [$master getHeight]]}]
    incr created

    if {$role eq "tie"} {
      set tie_net [odb::dbNet_create $block "${prefix}tie_net$spare_count($role)"]
      [$inst findITerm L] connect $tie_net
      $inst setDoNotTouch 1
      lappend tie_nets $tie_net
      continue
    }
    if {$tie_net eq "NULL"} {
      error "spares: the set must start with a tie cell"
    }
    switch $role {
      flop -
      ringflop {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $::scan_en_net
        [$inst findITerm CLK] connect [expr {$role eq "flop" ? $::clk_net : $::ring_clk_net}]
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
}
# The tie nets are held only once all their inputs hang on them.
foreach tie_net $tie_nets {
  $tie_net setDoNotTouch 1
}
global_connect

set share [expr {100.0 * $spare_area / ($cell_area + $spare_area)}]
set spare_report [format "spares: %d groups (%d on the grid, %d added for reach, %d with clk flops), %d sets of\
 %.3f um2 (with flops), %d cells, %.1f um2 = %.2f%% of %.1f um2 of cells, ring_clk flops in group %d (%.1f um from the node)" \
  $group_count $grid_points $fill_points $flop_groups $total_sets $set_area $created $spare_area $share \
  [expr {$cell_area + $spare_area}] $ring_group $best]
puts $spare_report
set spare_file [open $build/4_spares.txt w]
puts $spare_file $spare_report
close $spare_file
