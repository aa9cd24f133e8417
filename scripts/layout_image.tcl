# ----------------------------------------------------------------------
# layout_image.tcl    Picture of a placed or routed layout
# ----------------------------------------------------------------------

source flow/read_layout.tcl

# Cells, macros and pins; the grid, rails and reserved tracks would hide them
set hidden {}
foreach layer {M1 M2 M3 M5 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$hidden -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
