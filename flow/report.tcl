# Reports at placement: timing, worst paths, utilization and congestion

source $::env(FLOW_DIR)/common.tcl

load_design $build/4_placed.odb
set_routing_layers -signal [setting route.min_layer]-[setting route.max_layer]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline and utilization: cells with taps and buffers over the core less the macros
proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set util [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# Growth over the synthesized cells with scan, which the floorplan's growth setting should follow
set summary [read [open $build/1_netlist.json]]
regexp {"cell_area": ([\d.]+)} $summary -> synth_area
regexp {"scan_growth": ([\d.]+)} $summary -> scan_growth
set growth [expr {100.0 * ($cell_area / ($synth_area + $scan_growth) - 1)}]

# Timing: setup at the slow corner, hold at the fast one, clocks still ideal
set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_wns [worst_slack -min -corner fast]
set hold_tns [total_negative_slack -min -corner fast]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $build/5_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build/5_hold_paths.txt

# Worst paths: where the delay goes and how deep the logic is. Paths to scan pins
# are listed apart, since they are mostly the scan enable's buffer tree.
proc describe_path {path_end} {
  set cell_delay 0.0
  set wire_delay 0.0
  set depth 0
  set previous_pin ""
  set previous_arrival 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_pin ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      if {[get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $previous_pin]]} {
        set cell_delay [expr {$cell_delay + $step}]
        if {![get_property $previous_pin is_register_clock]} {
          incr depth
        }
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
  return [format {{"start": "%s", "end": "%s", "slack_ps": %.1f, "depth": %d, "cell_ps": %.1f, "wire_ps": %.1f}} \
    [string map {\\ \\\\ \" \\\"} [get_full_name [get_property $path_end startpoint]]] \
    [string map {\\ \\\\ \" \\\"} [get_full_name [get_property $path_end endpoint]]] \
    [get_property $path_end slack] $depth $cell_delay $wire_delay]
}

set functional_ends {}
set scan_ends {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  if {[regexp {(/(SE|SI|scan_en|scan_in\[\d+\])|^scan_out.*)$} [get_full_name $pin]]} {
    lappend scan_ends $pin
  } else {
    lappend functional_ends $pin
  }
}
set rows {}
foreach path_end [find_timing_paths -path_delay max -corner slow -to $functional_ends \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  if {[llength $rows] == 0} {
    report_checks -path_delay max -corner slow -to [get_property $path_end endpoint] \
      -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/5_worst_path.txt
  }
  if {[llength $rows] < 10} {
    lappend rows [describe_path $path_end]
  }
}
set scan_rows {}
foreach path_end [find_timing_paths -path_delay max -corner slow -to $scan_ends \
    -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
  if {[llength $scan_rows] < 3} {
    lappend scan_rows [describe_path $path_end]
  }
}

# Congestion: a global route that is not saved. The ideal clock nets are left
# out, since the tree will replace them.
with_output_to_variable route_report {
  global_route -allow_congestion -verbose -skip_large_fanout_nets 1000
}
puts $route_report
set overflow -1
set usage -1
regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_report -> usage h v overflow
set tightest ""
regexp -line {Tightest area.*$} $route_report tightest

set out [open $build/5_report.json w]
puts $out "\{"
puts $out "  \"level\": \"$level\","
puts $out "  \"die_um\": \[[microns [$die dx]], [microns [$die dy]]\],"
puts $out "  \"core_um\": \[[microns [$core dx]], [microns [$core dy]]\],"
puts $out "  \"cells\": $cell_count,"
puts $out "  \"cell_area_um2\": [format %.1f $cell_area],"
puts $out "  \"macro_area_um2\": [format %.1f $macro_area],"
puts $out "  \"utilization_pct\": [format %.1f $util],"
puts $out "  \"growth_pct\": [format %.1f $growth],"
puts $out "  \"setup_wns_ps\": [format %.1f $setup_wns],"
puts $out "  \"setup_tns_ps\": [format %.1f $setup_tns],"
puts $out "  \"hold_wns_ps\": [format %.1f $hold_wns],"
puts $out "  \"hold_tns_ps\": [format %.1f $hold_tns],"
puts $out "  \"route_usage_pct\": $usage,"
puts $out "  \"route_overflow\": $overflow,"
puts $out "  \"route_tightest\": \"[string map {\" '} $tightest]\","
puts $out "  \"worst_paths\": \[\n    [join $rows ",\n    "]\n  \],"
puts $out "  \"worst_scan_paths\": \[\n    [join $scan_rows ",\n    "]\n  \]"
puts $out "\}"
close $out

puts "$level at placement: utilization [format %.1f $util]%, growth [format %.1f $growth]%, setup WNS [format %.1f $setup_wns] ps\
  TNS [format %.1f $setup_tns] ps (slow), hold WNS [format %.1f $hold_wns] ps (fast), global route overflow $overflow"
