# Flat timing of tsf_top with the partitions' routed netlists and parasitics

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set build [file normalize [setting BUILD build]]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set sdc [setting FLAT_SDC constraints/tsf_top.$mode.sdc]
set out [file normalize [setting FLAT_OUT $build/flat_timing/${mode}_$corner]]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 10]
file mkdir $out

set levels {tsf_top tsf_slice tsf_fabric}
set partitions {u_slice0 tsf_slice u_slice1 tsf_slice u_slice2 tsf_slice u_slice3 tsf_slice u_fabric tsf_fabric}

# Anything that stops the check before its verdict exits with 2, never with a pass.
proc cannot_run {reason} {
  puts "FLAT TIMING CANNOT RUN: $reason"
  exit 2
}

if {$corner ni {slow fast} || $mode ni {func shift}} {
  cannot_run "no such mode and corner: $mode $corner"
}

# Input files
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      SEQ_${vt}_${tag}_nldm_220123.lib] {
    lappend libraries $lib_dir/asap7sc7p5t_$name
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x32} {
  lappend libraries $lib_dir/$macro.lib
}
set netlists {}
set parasitics {}
foreach level $levels {
  lappend netlists [setting NETLIST_$level $build/$level/final/$level.v]
  dict set parasitics $level [setting SPEF_$level $build/$level/final/$level.spef]
}
foreach file [concat $libraries $netlists [dict values $parasitics] [list $sdc]] {
  if {![file readable $file]} {
    cannot_run "missing $file"
  }
}

if {[catch {
  sta::set_thread_count [setting FLAT_THREADS 1]

  # Libraries and netlists
  suppress_msg 1212
  foreach library $libraries {
    read_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design -no_black_boxes tsf_top

  # Every partition must be its own netlist, linked in place of its view.
  foreach {instance module} $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]} {
      cannot_run "$instance is not linked to the $module netlist"
    }
  }
  set leaves [get_cells -hierarchical -quiet -filter "is_hierarchical == 0"]
  set unlinked [lsearch -all -inline -not [lmap cell $leaves {get_property $cell liberty_cell}] "?*"]
  if {[llength $unlinked] > 0} {
    cannot_run "[llength $unlinked] leaf instances have no Liberty cell"
  }

  # Parasitics: the top's own wires, then each partition's under its instance
  read_spef [dict get $parasitics tsf_top]
  foreach {instance module} $partitions {
    read_spef -path $instance [dict get $parasitics $module]
  }

  # Constraints, with the clocks propagated as after the tree
  # The messages are caught to count misses, and an error is passed on.
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    cannot_run "$sdc: $error"
  }
  set misses [regexp -all -line {not found} $messages]
  if {$misses > 0} {
    cannot_run "$misses constraints in $sdc match nothing"
  }
  if {[llength [all_clocks]] != 2} {
    cannot_run "$sdc defines [llength [all_clocks]] clocks, not clk and ring_clk"
  }
  report_parasitic_annotation -report_unannotated > $out/annotation.txt

  # Nets without parasitics
  # Synthesis leaves some outputs unconnected (adders' CON, unused SRAM read
  # bits), and the timer lists their drivers as unannotated. Only a driver with
  # a load counts, and a few of those are allowed.
  set annotation [open $out/annotation.txt]
  set lines [split [read $annotation] "\n"]
  close $annotation
  set unannotated {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$pin ne "" && $net ne "" && [llength [get_pins -quiet -of_objects $net]] == 1
        && [llength [get_ports -quiet -of_objects $net]] == 0} {
      continue
    }
    lappend unannotated $name
  }
  puts "drivers with loads but no parasitics: [llength $unannotated] (allowed $unannotated_limit)"
  if {[llength $unannotated] > $unannotated_limit} {
    cannot_run "[llength $unannotated] drivers lack parasitics, such as [lindex $unannotated 0]"
  }

  # Boundary groups
  # A wire from one partition's pin straight to another's is one timing edge
  # that crosses both pins, and the timer then matches only one of two -through
  # lists. Each group is therefore named by the launching registers and the
  # receiving pins.
  set check [dict get {slow max fast min} $corner]
  set slice_inputs [get_pins -quiet -filter "direction == input" {u_slice*/*}]
  set fabric_inputs [get_pins -quiet -filter "direction == input" {u_fabric/*}]
  set slice_registers {}
  set fabric_registers {}
  set top_starts [all_inputs]
  foreach cell [all_registers -cells] {
    switch -regexp -- [get_full_name $cell] {
      {^u_slice\d/} { lappend slice_registers $cell }
      {^u_fabric/} { lappend fabric_registers $cell }
      default { lappend top_starts $cell }
    }
  }
  set groups [list \
    "overall" {} \
    "slice to fabric" [list -from $slice_registers -through $fabric_inputs] \
    "fabric to slice" [list -from $fabric_registers -through $slice_inputs] \
    "slice to slice" [list -from $slice_registers -through $slice_inputs] \
    "top to partitions" [list -from $top_starts -through [concat $slice_inputs $fabric_inputs]] \
    "partitions to top ports" [list -from [concat $slice_registers $fabric_registers] -to [all_outputs]] \
    "switch to partitions" [list -through [get_pins {u_slice*/tb_switch u_fabric/tb_switch}]]]

  # The respin's flag register in each slice, which the base leaves without a
  # timed path into it
  if {[setting FLAT_RESPIN 0]} {
    set flag_pins [get_pins -quiet {u_slice*/u_registers.u_spare_bit.spare_flop*/D}]
    if {[llength $flag_pins] != 4} {
      cannot_run "found [llength $flag_pins] flag registers, not one in each of the four slices"
    }
    lappend groups "missed-replay flag" [list -to $flag_pins]
  }

  # Worst path of each group
  set rows {}
  set failing 0
  set report [open $out/paths.txt w]
  foreach {group selection} $groups {
    set paths [find_timing_paths -path_delay $check {*}$selection -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]
    if {[llength $paths] == 0} {
      cannot_run "no constrained path in the group $group"
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    if {$slack < 0} {
      incr failing
    }
    lappend rows [list $group [format %.1f $slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
    puts $report "### $group"
    close $report
    report_checks -path_delay $check {*}$selection -group_path_count 1 -format full_clock_expanded \
      -fields {cap slew fanout} -digits 1 >> $out/paths.txt
    set report [open $out/paths.txt a]
  }
  close $report
} message]} {
  cannot_run $message
}

# Table
set title "flat timing, $mode mode, $corner corner, [dict get {max setup min hold} $check]"
set table [open $out/summary.txt w]
foreach channel [list stdout $table] {
  puts $channel $title
  puts $channel [format "%-24s %10s  %s" group "slack (ps)" "worst path"]
  foreach row $rows {
    lassign $row group slack from to
    puts $channel [format "%-24s %10s  %s -> %s" $group $slack $from $to]
  }
}
close $table

if {$failing > 0} {
  puts "FLAT TIMING FAIL: $failing groups with negative slack"
  exit 1
}
puts "FLAT TIMING PASS"
exit 0
