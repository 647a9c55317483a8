set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$master.lef
}
if {[info exists ::env(PARTITION_VIEWS)]} {
  read_lef $::env(PARTITION_VIEWS)/dmc_sw.lef
}
read_def $::env(IMAGE_DEF)

# the drawing runs in a hidden window, which alone takes display settings
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach layer $::env(IMAGE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
  }
  foreach kind {Signal Clock} {
    gui::set_display_controls "Nets/$kind" visible true
  }
  if {[info exists ::env(IMAGE_SUPPLIES)]} {
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
  }
  if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $::env(IMAGE_HIGHLIGHT) [$inst getName]]} {
        gui::highlight_inst [$inst getName] 0
      }
    }
  }
  if {[info exists ::env(IMAGE_HIGHLIGHT_NETS)]} {
    select -type Net -name $::env(IMAGE_HIGHLIGHT_NETS) -highlight 1
  }
  if {[info exists ::env(IMAGE_AREA)]} {
    save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
  } else {
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
  }
}
gui::show $view false
