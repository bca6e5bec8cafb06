# Power of one level's instance in each activity window, run from the project's root

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_LEVEL)
read_sdc $::env(POWER_SDC)

# Memories, whose power is not standard-cell power. The link flattens the partitions, so at
# the top this finds every memory of the block.
set memories [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
puts "POWER MEMORIES [llength $memories]"

# One window after the other: every window annotates the same pins, so each replaces the last.
foreach {window vcd} $::env(POWER_WINDOWS) {
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  puts "POWER WINDOW $window"
  report_activity_annotation
  report_power -digits 6
  puts "POWER MEMORY TABLE"
  if {[llength $memories] > 0} {
    report_power -instances $memories -digits 6
  }
  puts "POWER END $window"
}
