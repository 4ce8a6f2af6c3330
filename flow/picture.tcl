set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set layout_resolution [expr {$height / 600.0}]
set cell_resolution [expr {$height / 850.0}]
set prefix $::env(PICTURE_PREFIX)

set hidden {}
foreach layer {M1 M2 M3 M4 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $layout_resolution {*}$hidden ${prefix}_layout.png

set cells_only {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend cells_only -display_option [list Layers/$layer false]
}
# cells are drawn only where they span a few pixels
save_image -resolution $cell_resolution {*}$cells_only ${prefix}_cells.png
