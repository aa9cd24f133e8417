# ----------------------------------------------------------------------
# layout_image.tcl    Picture of a placed or routed layout
# ----------------------------------------------------------------------

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeregfile_64x64.lef
read_def $::env(DEF_FILE)

# Cells, macros and pins; the grid, rails and reserved tracks would hide them
set hidden {}
foreach layer {M1 M2 M3 M5 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$hidden -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
