# Worst paths across the partitions' edges, from and to the top's own flops,
# the ports and the other partitions

proc report_boundary {stage} {
  set partitions [get_cells {u_slice* u_fabric}]
  set partition_names [lmap cell $partitions {get_full_name $cell}]
  set inputs [get_pins -of_objects $partitions -filter "direction == input"]
  set outputs [get_pins -of_objects $partitions -filter "direction == output"]
  set top_registers {}
  foreach cell [all_registers -cells] {
    if {[get_full_name $cell] ni $partition_names} {
      lappend top_registers $cell
    }
  }
  set groups [list \
    "top flops to partitions" [list -from $top_registers -to $inputs] \
    "partitions to top flops" [list -through $outputs -to $top_registers] \
    "partition to partition" [list -through $outputs -to $inputs] \
    "ports to partitions" [list -from [all_inputs] -to $inputs] \
    "partitions to ports" [list -through $outputs -to [all_outputs]]]

  set out [open $::build/${stage}_boundary.txt w]
  foreach {check corner} {max slow min fast} {
    foreach {title selection} $groups {
      set paths [find_timing_paths -path_delay $check -corner $corner {*}$selection \
        -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
      puts $out "[dict get {max setup min hold} $check], $corner corner, $title"
      foreach path $paths {
        puts $out [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  close $out
}
