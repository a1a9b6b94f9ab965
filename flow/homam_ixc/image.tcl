# Layout pictures

source flow/common/platform.tcl
set level homam_ixc
set stage $::env(IMAGE_STAGE)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $::env(SLICE_LEF)
read_def build/$level/$stage/$level.def

# Draw the power grid over the slices, then the cells without it, wide enough
# for single rows to show
set plain {-display_option {Tracks/* false} -display_option {Instances/Physical/* false}}
save_image -width 1400 {*}$plain -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    build/$level/$stage/${level}_grid.png
save_image -width 2400 {*}$plain -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    build/$level/$stage/$level.png
puts "image: build/$level/$stage/$level.png and ${level}_grid.png"
