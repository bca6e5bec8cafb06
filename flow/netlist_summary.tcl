# Netlist figures that the floorplan is sized from

source $::env(FLOW_DIR)/common.tcl

read_physical
read_timing_libraries
read_verilog $::env(NETLIST)
link_design $level

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Standard cells, and the area that the scan swap will add
set cell_area 0.0
set cell_count 0
set scan_flops 0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  incr cell_count
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [area_of $scan_master] - [area_of $master]}]
    incr scan_flops
  }
}

set out [open $build/1_netlist.json w]
puts $out "\{"
puts $out "  \"level\": \"$level\","
puts $out "  \"cell_area\": [format %.3f $cell_area],"
puts $out "  \"cell_count\": $cell_count,"
puts $out "  \"scan_flops\": $scan_flops,"
puts $out "  \"scan_growth\": [format %.3f $scan_growth],"

set rows {}
foreach inst $macros {
  set master [$inst getMaster]
  lappend rows [format {    {"name": "%s", "master": "%s", "width": %.3f, "height": %.3f}} \
    [string map {\\ \\\\ \" \\\"} [$inst getName]] [$master getName] \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
puts $out "  \"macros\": \[\n[join $rows ",\n"]\n  \],"

set rows {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend rows [format {    {"name": "%s", "direction": "%s"}} [$bterm getName] [$bterm getIoType]]
}
puts $out "  \"ports\": \[\n[join $rows ",\n"]\n  \]"
puts $out "\}"
close $out
