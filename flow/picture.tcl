# Picture of a stage, drawn from its DEF

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
if {$::env(LEVEL) eq "tsf_top"} {
  foreach block {tsf_slice tsf_fabric} {
    read_lef $build/../$block/views/$block.lef
  }
}
read_def $::env(DEF)

# Cells and macros without the straps, and signal wires once routed, about
# 640 pixels across, with the spare groups highlighted. Cells vanish below a pixel a row, so a large outline gets
# a wider picture.
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set resolution [expr {min($width / 640.0, 0.27)}]

set draw {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible WIRES
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name "spare_*" -highlight 0
  NETS
  gui::fit
  save_image -resolution RESOLUTION IMAGE
}
set wires [expr {$::env(WIRES) ? "true" : "false"}]

# Nets of a layout change, in a second colour
set nets ""
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
  set nets "select -type Net -name \"$::env(PICTURE_NETS)\" -highlight 1"
}
gui::show [string map [list RESOLUTION $resolution IMAGE $::env(IMAGE) WIRES $wires NETS $nets] $draw] false
