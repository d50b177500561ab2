# Layout picture from a DEF
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
if {[info exists ::env(SRAM_LEF)] && $::env(SRAM_LEF) ne ""} {
  set sram_lef $::env(SRAM_LEF)
}

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Cells, macros and blockages, without the supply straps
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
    select -type Net -name $::env(PICTURE_HIGHLIGHT) -highlight 0
  }
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
}
gui::show draw_picture false
