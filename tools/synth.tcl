# gatesyn tools/synth.tcl LEVEL FOLDER SDC THREADS
lassign $argv level folder sdc threads
file mkdir $folder
set_thread_count $threads

# Libraries
foreach lib [concat $env(SYNTH_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}

# Cells kept out
# Small cells that the kit bars for pin access, and every flop but the LVT DFFHQN,
# which the flow swaps for its SDFH scan twin after the floorplan.
set barred {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* DH* DL* DFFL* DFFHQx4*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
  DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_SL
}
# Only the top's reset synchronizers may have an asynchronous reset.
if {$level ne "tsf_top"} {
  lappend barred DFFASRHQNx1_ASAP7_75t_L
}
set_dont_use $barred

# Layout estimate
# SLVT counts as twice its area, so synthesis takes it only where a path needs it.
# Register paths get 5% beyond the constraints' derate as room for what layout loses.
set_layout_estimate -figures {leak_price 1.0 derate 0.05}

# Registers
# Registers keep their names, polarity and equal copies, for the sign-off rtl check.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

# Design
set files {}
set list [open $env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend files $line
  }
}
close $list

set options {}
foreach box [split [string trim $env(SYNTH_BLACKBOXES)]] {
  if {$box ne ""} {
    lappend options -blackbox $box
  }
}
read_rtl -top $level {*}$options {*}$files
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, where a balanced tree
# neither gives inputs its depth nor takes it from outputs.
set_clock_latency 0 [all_clocks]

# Kept cells
# The reserved status bits and the RTL's own clock gates stay as written.
set spares [get_cells -quiet -hierarchical *spare_flop*]
set ties [get_cells -quiet -hierarchical -filter "ref_name =~ TIELO*"]
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
foreach cell [concat $spares $ties $gates] {
  set_dont_touch $cell
}
puts "kept [llength $spares] spare bits and [llength $gates] clock gates of the RTL"

synthesize -stages $folder/hints
write_hints $folder/hints
write_netlist $folder/$level.v

# Reports
report_results > $folder/$level.results.rpt
report_cell_usage > $folder/$level.usage.rpt
report_estimate -path_count 4 > $folder/$level.estimate.rpt
report_checks -path_count 20 -digits 1 > $folder/$level.paths.rpt

set cells 0
set area 0.0
set macro_area 0.0
set slvt 0
set flops 0
set gated 0
set asynchronous {}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[string match tsf_* $name]} {
    continue
  }
  if {[string match fakeram* $name]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match DFF* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gated
  }
  if {[string match DFFASRHQN* $name]} {
    lappend asynchronous [get_full_name $cell]
  }
}
set share [expr {100.0 * $slvt / $cells}]

set summary [open $folder/$level.cells.rpt w]
puts $summary "level $level"
puts $summary [format "cells %d" $cells]
puts $summary [format "cell area %.1f um2" $area]
puts $summary [format "macro area %.1f um2" $macro_area]
puts $summary [format "flops %d" $flops]
puts $summary [format "clock gates %d" $gated]
puts $summary [format "slvt %d (%.1f%%)" $slvt $share]
puts $summary "asynchronous reset flops: [join $asynchronous]"
close $summary

# Checks
if {$share > 28.0} {
  puts stderr "SLVT is $share% of the cells, over the specification's 28%"
  exit 1
}
foreach name $asynchronous {
  if {![string match *.first_stage* $name] && ![string match *.second_stage* $name]} {
    puts stderr "$name has an asynchronous reset outside a reset synchronizer"
    exit 1
  }
}
