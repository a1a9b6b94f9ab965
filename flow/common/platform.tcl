# ASAP7 views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Threshold flavours: LVT builds the design, RVT and SLVT trade leakage and speed
set vt_tags {L R SL}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag $vt_tags { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform_dir $tag }]

set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeram_32x46 fakeregfile_32x46}
set macro_lefs [lmap name $macro_masters { format %s/lef/%s.lef $platform_dir $name }]

set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L

# Return the cell libraries of one corner (SS, TT or FF), every flavour
proc corner_libs {corner} {
    global lib_dir vt_tags
    set files {}
    foreach tag $vt_tags {
        set vt ${tag}VT
        foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# The kit ships one typical view of each memory, used at every corner
proc macro_libs {} {
    global lib_dir macro_masters
    lmap name $macro_masters { format %s/%s.lib $lib_dir $name }
}

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and weak xp cells crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Routing layers of the signal and clock nets
set min_routing_layer M2
set min_clock_layer M4
