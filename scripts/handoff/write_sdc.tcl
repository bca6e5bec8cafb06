# Constraints of one mode, written as the routed layout resolves them

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
read_timing_libraries
read_db $build/final/$level.odb

# The port budgets count from the mean clock arrival at the registers, so the
# extracted parasitics go in before the constraints pick their reference pins.
foreach corner {slow fast} {
  read_spef -corner $corner $build/final/$level.spef
}
read_constraints

set mode $::env(SDC_MODE)
set sdc $build/sdc/$level.$mode.sdc
file mkdir $build/sdc
write_sdc -digits 4 $sdc.tmp

# The writer names the slow library in every set_driving_cell, which a session
# at another corner can't find. The constraint files name the cell alone.
set input [open $sdc.tmp]
set text [read $input]
close $input
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
if {[regexp -line {^set_driving_cell .*-library } $text]} {
  error "a set_driving_cell line still names its library in $sdc"
}
set output [open $sdc w]
puts -nonewline $output $text
close $output
file delete $sdc.tmp
puts "$level $mode: [llength [all_clocks]] clocks, $count driving cells, written to $sdc"
