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

# The link keeps the hierarchy, so that each partition's parasitics can be read under its instance.
link_design -hier $::env(POWER_LEVEL)

# Extracted wires come only with a routed layout, which has its clock tree, so
# the clocks are propagated then. A synthesized netlist keeps ideal clocks.
set spefs $::env(POWER_SPEFS)
if {[llength $spefs] > 0} {
  set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)

# Parasitics: the level's own wires, then each partition's under its instance
# A file read under the wrong instance would leave most nets to their pin loads,
# so the design named in each file must be the module that it is read for.
puts "POWER PARASITICS BEGIN"
foreach {instance spef} $spefs {
  set stream [open $spef]
  set head [read $stream 4096]
  close $stream
  if {![regexp -line {^\*DESIGN\s+"([^"]+)"} $head -> design]} {
    error "$spef has no *DESIGN line"
  }
  if {$instance eq "-"} {
    set module $::env(POWER_LEVEL)
    set place {}
  } else {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
      error "no instance $instance for $spef"
    }
    set module [get_property $cell ref_name]
    set place [list -path $instance]
  }
  # A hierarchical link can give each copy of a partition its own module name (tsf_slice_u_slice1).
  if {$design ne $module && "${design}_$instance" ne $module} {
    error "$spef holds $design, not $module"
  }
  read_spef {*}$place $spef
  puts "POWER PARASITICS FILE $instance $design $spef"
}
puts "POWER PARASITICS END"

# Drivers without parasitics
# Synthesis leaves some outputs open (adders' CON, unused memory read bits), and
# the timer lists their drivers as unannotated. Only a driver with a load counts.
if {[llength $spefs] > 0} {
  set unannotated_file $::env(POWER_OUT).unannotated.txt
  report_parasitic_annotation -report_unannotated > $unannotated_file
  set stream [open $unannotated_file]
  set lines [split [read $stream] "\n"]
  close $stream
  set open_drivers 0
  set loaded_drivers {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {$port ne ""} {
      set net [get_nets -quiet -of_objects $port]
    } else {
      error "the timer lists $name as unannotated, and it is no pin or port"
    }
    set ends 0
    if {$net ne ""} {
      set ends [llength [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]]
    }
    if {$ends <= 1} {
      incr open_drivers
    } else {
      lappend loaded_drivers $name
    }
  }
  set unannotated [expr {$open_drivers + [llength $loaded_drivers]}]
  puts "POWER PARASITICS UNANNOTATED $unannotated OPEN $open_drivers LOADED [llength $loaded_drivers]"
  foreach name [lrange $loaded_drivers 0 19] {
    puts "POWER PARASITICS MISSING $name"
  }
  if {[llength $loaded_drivers] > 0} {
    exit 1
  }
}

# Memories, whose power is not standard-cell power. At the top this finds those of the
# partitions too.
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
