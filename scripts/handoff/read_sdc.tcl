# One SDC of the hand-off, read with the level's netlist and the fast libraries alone

set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
      OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib] {
    read_liberty $library_dir/asap7sc7p5t_$name
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $library_dir/$macro.lib
}
foreach block $::env(BLOCK_LIBERTY) {
  read_liberty $block
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Any message while the file is read fails the check, as does a file without both clocks.
set sdc $::env(SDC_FILE)
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$failed} {
  append messages "$error\n"
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {clk ring_clk}} {
  append messages "clocks are '$clocks', not clk and ring_clk\n"
}
if {[string trim $messages] ne ""} {
  puts -nonewline $messages
  puts "FAIL: $sdc does not read on its own"
  exit 1
}
puts "PASS: $sdc reads on its own with $::env(TOP) ($clocks)"
exit 0
