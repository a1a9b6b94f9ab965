# Layout picture
#
# Run in openroad with QT_QPA_PLATFORM=offscreen, naming the DEF and the picture:
#   LAYOUT_DEF=build/ixc_slice/place/ixc_slice.def LAYOUT_IMAGE=build/ixc_slice/place.png

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# Draw the cells and macros without the supply nets in a hidden window, and save it
# LAYOUT_LAYERS names the layers shown, M4 alone by default.
set layers [expr {[info exists ::env(LAYOUT_LAYERS)] ? $::env(LAYOUT_LAYERS) : "M4"}]
set draw {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Layers/*" visible false
}
foreach layer $layers { append draw "gui::set_display_controls \"Layers/$layer\" visible true\n" }
append draw "save_image -width 2000 $::env(LAYOUT_IMAGE)"
gui::show $draw false
puts "wrote $::env(LAYOUT_IMAGE)"
exit
