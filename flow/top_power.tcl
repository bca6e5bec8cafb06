# Taps and power grid of the top, up to M9 and the bumps

source $::env(FLOW_DIR)/common.tcl

set settings [dict merge $settings [read_settings $flow_dir/tsf_top_route.cfg]]
read_db $build/2_scan.odb
set block [ord::get_db_block]

# Fabric onto the M4 tracks
# The fabric's left-edge pins are on M4, and the band starts off the top's M4
# track grid, so the router would find no way into them. The fabric moves up
# by less than one M4 pitch, which leaves both channels within 48 nm of the
# plan and keeps its M5 pins on their tracks.
set fabric [$block findInst u_fabric]
set pin_box [[$fabric findITerm clk] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] origin count step
set shift [expr {($origin - $pin_y) % $step}]
lassign [$fabric getLocation] fabric_x fabric_y
set status [$fabric getPlacementStatus]
$fabric setPlacementStatus PLACED
$fabric setLocation $fabric_x [expr {$fabric_y + $shift}]
$fabric setPlacementStatus $status
puts "fabric moved up by $shift database units onto the M4 tracks"

# Taps
set halo [setting floorplan.halo]
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance [setting power.tap_distance] -halo_width_x $halo -halo_width_y $halo

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channel grid: rails on M1 and M2, straps on M5 and M6, as in the partitions
set pitch [setting power.strap_pitch]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Die grid: M7 straps take the partitions' M6 pins, M8 and M9 carry the bump
# current. Every via above M6 gets a cut pitch, since the default via arrays
# break the kit's cut spacing.
set upper_width [setting power.upper_width]
set upper_pitch [setting power.upper_pitch]
set upper_offset [setting power.upper_offset]
set upper_spacing [expr {$upper_pitch / 2 - $upper_width}]
# Sign-off draws a partition's current from each of its M6 pins at the
# partition's centre line, so a pair of M7 straps stands on the fabric's centre
# line; the slices' centres fall on the same grid within 0.05 um.
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch [setting power.m7_pitch]
set core_x0 [[$block getCoreArea] xMin]
set fabric_box [[$block findInst u_fabric] getBBox]
set fabric_centre [expr {([$fabric_box xMin] + [$fabric_box xMax]) / 2.0}]
set dbu [$block getDbUnitsPerMicron]
set m7_offset [expr {fmod(($fabric_centre - $core_x0) / $dbu - ($m7_width + $m7_spacing) / 2.0 + $m7_pitch, $m7_pitch)}]
puts [format "M7 pairs every %.3f um from an offset of %.3f um, one pair on the fabric's centre line at %.3f um" \
  $m7_pitch $m7_offset [expr {$fabric_centre / double($dbu)}]]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch \
  -offset $upper_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch \
  -offset $upper_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The channel straps stop a halo short of each partition: where a channel's M6
# strap meets a partition's M6 pin end to end, the router read a 48 nm gap
# between the two as a spacing fault.
define_pdn_grid -name blocks -voltage_domains CORE -macro -cells [setting power.block_cells] \
  -halo [setting floorplan.halo]
add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch 0.078

pdngen

# Channel straps off the bus tracks
# The slices' and the fabric's bus pins face each other across the horizontal
# channels, one on every other M5 track, and an M5 strap there pushes the nets
# that it covers onto M4 jogs at the fabric's edge, where they run out of
# tracks. The straps come out over the pins' span with their via stacks. The rails
# below them are fed from the straps on either side of the span.
proc channel_bounds {block fabric} {
  set fabric_box [$fabric getBBox]
  set above [[$block findInst u_slice0] getBBox]
  set below [[$block findInst u_slice2] getBBox]
  return [list [list [$below yMax] [$fabric_box yMin]] [list [$fabric_box yMax] [$above yMin]]]
}

set fabric [$block findInst u_fabric]
set fabric_box [$fabric getBBox]
set pin_xs {}
foreach iterm [$fabric getITerms] {
  set box [$iterm getBBox]
  if {[$box yMax] == [$fabric_box yMax] || [$box yMin] == [$fabric_box yMin]} {
    lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set clearance [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
set removed 0
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set in_channel 0
      foreach bounds [channel_bounds $block $fabric] {
        lassign $bounds low high
        if {[$box yMin] >= $low && [$box yMax] <= $high} {
          set in_channel 1
        }
      }
      if {!$in_channel} {
        continue
      }
      foreach x $pin_xs {
        if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [lsearch {M3 M4} [[$box getTechLayer] getName]] < 0} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}
puts "channel straps removed over the bus pins: $removed"

check_supplies

# Every bump point must land on an M9 strap of its own net.
set dbu [$block getDbUnitsPerMicron]
set strap_boxes [dict create]
foreach net_name {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict set strap_boxes $net_name $boxes
}
set bump_file [open $flow_dir/[setting power.bumps]]
set points 0
set misses 0
foreach line [split [read $bump_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line net_name layer x y
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set found 0
  foreach box [dict get $strap_boxes $net_name] {
    lassign $box x0 y0 x1 y1
    if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
      set found 1
      break
    }
  }
  incr points
  if {!$found} {
    puts "bump point off its strap: $line"
    incr misses
  }
}
close $bump_file
if {$misses > 0} {
  error "$misses of $points bump points miss the M9 straps of their net"
}
puts "bumps: $points points on the M9 straps"

write_stage 3_power
