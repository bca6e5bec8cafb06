# Top clock tree for clk and ring_clk into the partitions and the top's own
# flops, then setup and hold repair at both corners

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_boundary.tcl

load_design $build/4_placed.odb
set_routing_layers -signal [setting route.min_layer]-[setting route.max_layer]
set_dont_use [setting place.dont_use]

# Clock wires are estimated on M5, as in the partitions.
set_wire_rc -clock -layer M5

# Each partition's clock pin is a sink that carries the insertion delay of its
# view (max_clock_tree_path), and the tree builder balances the pin plus that
# delay against the top's flops. The views must come from the routed partitions.
clock_tree_synthesis -root_buf [setting cts.root_buffer] -buf_list [setting cts.buffers]
global_connect
detailed_placement

# Constraints again, now with propagated clocks and port budgets from the
# registers' mean arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Insertion delay of a partition's clock pin at the slow corner, from its view:
# the mean of the rising min and max clock tree paths at a 40 ps edge, which is
# about the edge that the tree gives the pin
proc view_insertion {block clock} {
  set file [open $::build/../$block/views/${block}_slow.lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$clock\")" $text]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    regexp -start $at {values\("([^"]*)"\)} $text -> row
    lappend values [lindex [split $row ,] 4]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Mid-point of the early and late rising arrival at a clock pin, slow corner
proc clock_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene slow -digits 3 $pin
  }
  regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late
  return [expr {($early + $late) / 2.0}]
}

# Latency of a clock at the latest partition's own flops, and the mean over
# the top's flops
proc clock_means {clock} {
  set partition_latest 0.0
  foreach inst {u_slice0 u_slice1 u_slice2 u_slice3 u_fabric} {
    set block [[[[ord::get_db_block] findInst $inst] getMaster] getName]
    set latency [expr {[clock_arrival $inst/$clock] + [view_insertion $block $clock]}]
    set partition_latest [expr {max($partition_latest, $latency)}]
  }
  set top_sum 0.0
  set top_count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      set top_sum [expr {$top_sum + [clock_arrival $pin]}]
      incr top_count
    }
  }
  return [list $partition_latest [expr {$top_sum / $top_count}]]
}

# Buffers of a clock's tree that lie on the way to every one of the top's flops
# and to no partition pin, nearest the root first
proc top_only_buffers {clock} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set top_paths {}
  set partition_buffers {}
  set pending [list $root {}]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net path]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set partition_buffers [concat $partition_buffers $path]
      } elseif {[string match BUF* [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet] [concat $path [list $inst]]
      } else {
        lappend top_paths $path
      }
    }
  }
  set shared [lindex $top_paths 0]
  foreach path $top_paths {
    set shared [lmap inst $shared {expr {$inst in $path ? $inst : [continue]}}]
  }
  return [lmap inst $shared {expr {$inst in $partition_buffers ? [continue] : $inst}}]
}

# The tree builder delays the top's flops more than the views' insertion delays
# ask for. Buffers are taken out of their trunk, one at a time, until the top's
# flops are within half a buffer of their lag behind the latest partition's own
# flops. The client inputs run straight into the slices with no buffer, and
# their port budget counts from the top's flops, so their hold rests on this
# balance alone.
proc trim_top_latency {clock lag} {
  lassign [clock_means $clock] latest top
  set target [expr {$latest + $lag}]
  puts "$clock: latest partition's flops at [format %.1f $latest] ps, the top's at [format %.1f $top] ps"
  set step ""
  foreach inst [top_only_buffers $clock] {
    if {$top <= $target || ($step ne "" && $top - $target <= $step / 2)} {
      break
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {[llength [$output getITerms]] != 2} {
      continue
    }
    set name [$inst getName]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    set before $top
    lassign [clock_means $clock] latest top
    set step [expr {$before - $top}]
    puts "$clock: without $name, the top's flops at [format %.1f $top] ps"
  }
}

foreach clock {clk ring_clk} {
  trim_top_latency $clock [setting cts.top_lag]
}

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
report_clock_latency -include_internal_latency > $build/6_cts_latency.txt
set latency_file [open $build/6_cts_latency.txt a]
foreach clock {clk ring_clk} {
  lassign [clock_means $clock] partitions top
  puts $latency_file "$clock latency: latest partition's flops [format %.1f $partitions] ps, mean of the top's flops [format %.1f $top] ps"
}
close $latency_file
report_boundary 6_cts
stage_figures 6_cts
