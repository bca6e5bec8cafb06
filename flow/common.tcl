# Set-up shared by the layout stages

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(FLOW_THREADS)

# Settings
proc read_settings {file} {
  set section ""
  set settings [dict create]
  set input [open $file]
  foreach line [split [read $input] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^\[(\w+)\]$} $line -> section]} {
      continue
    }
    if {[regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
      dict set settings $section.$key $value
    }
  }
  close $input
  return $settings
}

set settings [read_settings $::env(SETTINGS)]

proc setting {key {default ""}} {
  if {[dict exists $::settings $key]} {
    return [dict get $::settings $key]
  }
  if {$default ne ""} {
    return $default
  }
  error "setting $key is missing from $::env(SETTINGS)"
}

# Technology and libraries
proc read_physical {} {
  set lef $::platform/lef
  read_lef $lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro [setting libraries.macros none] {
    if {$macro ne "none"} {
      read_lef $lef/$macro.lef
    }
  }
  foreach block [setting libraries.blocks none] {
    if {$block ne "none"} {
      read_lef $::build/../$block/views/$block.lef
    }
  }
}

# Both corners carry every threshold flavour and the macros' typical views.
proc read_timing_libraries {{corners {slow fast}}} {
  set lib $::platform/lib/NLDM
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS fast FF typical TT} $corner]
    foreach vt {RVT LVT SLVT} {
      foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
          SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty -corner $corner $lib/asap7sc7p5t_$name
      }
    }
    foreach macro [setting libraries.macros none] {
      if {$macro ne "none"} {
        read_liberty -corner $corner $lib/$macro.lib
      }
    }
    foreach block [setting libraries.blocks none] {
      if {$block ne "none"} {
        read_liberty -corner $corner $::build/../$block/views/${block}_$corner.lib
      }
    }
  }
  suppress_message STA 1212
}

# A constraint that matches nothing stops the flow.
proc read_constraints {} {
  with_output_to_variable messages {
    read_sdc $::env(SDC)
  }
  puts -nonewline $messages
  set misses [regexp -all -line {not found} $messages]
  if {$misses > 0} {
    error "$misses constraints in $::env(SDC) match nothing"
  }

  source $::platform/setRC.tcl
}

proc load_design {database} {
  read_timing_libraries
  read_db $database
  read_constraints
}

# Netlist without taps, fill and other cells that have no function
proc write_netlist {file} {
  set physical_only {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[llength [get_lib_cells -quiet */$master]] == 0 && ![[[ord::get_db] findMaster $master] isBlock]} {
      lappend physical_only $master
    }
  }
  write_verilog -remove_cells $physical_only $file
}

proc write_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# Stage checks
proc check_constraints {} {
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock
  }
  puts -nonewline $report
  set faults 0
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$section eq "" || $name eq ""} {
      continue
    }
    # Once the clocks are propagated, the timer lists inputs that drive nothing
    # (unused sideband bits) as unconstrained endpoints. Those are no fault.
    set port [get_ports -quiet $name]
    if {$section eq "unconstrained endpoints" && $port ne "" && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      continue
    }
    incr faults
  }
  if {$faults > 0} {
    error "unconstrained endpoints or unclocked registers in $::level"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "illegal macro: $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "illegal macro: $name lies outside the core"
      incr faults
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "illegal macro: $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "illegal macro: $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults illegal macro placements in $::level"
  }
  return [llength $macros]
}

proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$faults < 20} {
          puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults supply pins are not on a supply net in $::level"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Figures of a stage: timing at both corners, cells and utilization
proc stage_figures {stage {extra {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
  set util [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set figures [dict create level $::level stage $stage cells $cell_count \
    cell_area_um2 [format %.1f $cell_area] utilization_pct [format %.1f $util] \
    setup_wns_ps [format %.1f [worst_slack -max -corner slow]] \
    setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]] \
    hold_wns_ps [format %.1f [worst_slack -min -corner fast]] \
    hold_tns_ps [format %.1f [total_negative_slack -min -corner fast]]]
  set figures [dict merge $figures $extra]

  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $::build/${stage}_setup_paths.txt
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $::build/${stage}_hold_paths.txt

  set rows {}
  dict for {key value} $figures {
    if {[string is double -strict $value]} {
      lappend rows "  \"$key\": $value"
    } else {
      lappend rows "  \"$key\": \"[string map {\" '} $value]\""
    }
  }
  set out [open $::build/$stage.json w]
  puts $out "\{\n[join $rows ",\n"]\n\}"
  close $out
  puts "$::level $stage: [join [lmap {key value} $figures {list $key $value}] {, }]"
}

# Parasitics of the routed wires, read into both corners
proc read_extracted_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Global route with its overflow and usage kept for the stage figures
proc global_route_counted {args} {
  with_output_to_variable report {
    global_route -verbose {*}$args
  }
  puts -nonewline $report
  set ::route_usage -1
  set ::route_overflow -1
  regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $report -> ::route_usage ::route_overflow
}
