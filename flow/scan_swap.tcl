# Scan swap: every DFFHQN becomes the SDFH of the same drive and flavour, and
# every clock gate takes scan_en

source $::env(FLOW_DIR)/common.tcl

read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set exclude [setting scan.exclude none]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  if {$exclude ne "none" && [regexp -nocase $exclude $name]} {
    incr kept
    continue
  }

  # Both cells store the inverse of D on QN, so the nets carry over pin for pin.
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops swapped, $kept excluded"

# Clock gates: synthesis ties the test enable of every gate it infers low, so
# in shift the flops behind a closed gate would stop. Each one takes scan_en.
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
    lappend ties $net
  }
  $test_enable connect $scan_enable
  incr joined
}

# Tie cells left driving nothing go, with their nets.
foreach net [lsort -unique $ties] {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

puts "scan swap: $joined clock gates joined to scan_en"

write_stage 2_scan
