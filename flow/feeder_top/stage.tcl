# Top stage loading

# Open a stage's database with the cell and partition views of several corners, each with its own port driver
proc open_top_stage {odb corners} {
    global lib_dir sdc_file platform_dir partition_views
    global min_routing_layer max_routing_layer min_clock_layer
    define_corners {*}$corners
    read_db $odb
    foreach corner $corners {
        set libs [corner_libs $corner]
        lappend libs $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
        lappend libs [dict get $partition_views $corner]
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock $min_clock_layer-$max_routing_layer
}

# Print setup and hold slack at each corner, with a label for the step
proc report_corners {label corners} {
    foreach corner $corners {
        puts "timing: $corner $label setup wns [format %.1f [worst_slack -max -scene $corner]] ps,\
            tns [format %.1f [total_negative_slack -max -scene $corner]] ps,\
            hold wns [format %.1f [worst_slack -min -scene $corner]] ps"
    }
}
