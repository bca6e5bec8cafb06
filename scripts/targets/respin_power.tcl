# Power of one level's instance in the workload window, with a row for every leaf cell

source [file join [file dirname [info script]] idle_power.tcl]

# The annotation of the last window read stays in place for the table.
set table [open $::env(POWER_OUT).instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
set rows 0
foreach instance [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $instance]]
  set cell [get_property $instance ref_name]
  puts $table [join [list $name $cell {*}[sta::instance_power $instance $scene]] "\t"]
  incr rows
}
close $table
puts "POWER INSTANCES $rows"

# Drivers of the nets that the layout change rerouted
foreach name [expr {[info exists ::env(POWER_NETS)] ? $::env(POWER_NETS) : {}}] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "POWER DRIVER $name -"
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    puts "POWER DRIVER $name [get_full_name [get_cells -of_objects $pin]]"
  }
}
