# Stage loading

source tools/layout.tcl

# Open the previous stage's database with the timing views of a corner, SS unless named, and the constraints
proc open_stage {odb {corner SS}} {
    global driver_libs macro_libs sdc_file platform_dir
    global min_routing_layer max_routing_layer min_clock_layer
    read_db $odb
    set libs [corner_libs $corner]
    if {$corner eq "SS"} {
        lappend libs {*}$driver_libs
    }
    foreach lib [concat $libs $macro_libs] {
        read_liberty $lib
    }
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock $min_clock_layer-$max_routing_layer
}

# Save a stage's database and a DEF of it
proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# Open the previous stage's database with the timing views of several corners, each with its own port driver
# Every corner gets the macros' typical views, since they have no other.
proc open_stage_corners {odb corners} {
    global lib_dir macro_libs sdc_file platform_dir
    global min_routing_layer max_routing_layer min_clock_layer
    define_corners {*}$corners
    read_db $odb
    foreach corner $corners {
        set libs [corner_libs $corner]
        lappend libs $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
        foreach lib [concat $libs $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock $min_clock_layer-$max_routing_layer
}
