# Taps and power grid

source $::env(FLOW_DIR)/common.tcl

read_db $build/2_scan.odb

# Taps
set halo [setting floorplan.halo]
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance [setting power.tap_distance] -halo_width_x $halo -halo_width_y $halo

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6
set pitch [setting power.strap_pitch]
define_pdn_grid -name core -voltage_domains CORE -pins [setting power.pin_layer]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 rails meet the M5 straps that cross them
set sram_cells [setting power.macro_cells none]
if {$sram_cells ne "none"} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_cells
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Partitions at the top: M7 straps over the whole die take their M6 pins. The
# cut pitch keeps the M6 to M7 vias apart by the kit's spacing.
set block_cells [setting power.block_cells none]
if {$block_cells ne "none"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch [expr {2 * $pitch}] -offset 1.0 \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  define_pdn_grid -name blocks -voltage_domains CORE -macro -cells $block_cells
  add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch 0.078
}

pdngen

check_supplies
write_stage 3_power
