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

# Extract the routed wires into a SPEF file by OpenROAD's extraction, as the sign-off extracts them
# The router's own extraction gave 8.7% more capacitance than the
# sign-off's on the same partition, and read no via resistance, since
# set_layer_rc stores the platform's via figures in kilohms where extraction
# reads ohms. OpenROAD extracts a DEF of the layout here, with each cut in
# ohms, in a session of its own.
proc extract_wires {spef} {
    global tech_lef cell_lefs macro_lefs platform_dir cut_resistance
    set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
    if {[info exists ::partition_lef]} {
        lappend lefs $::partition_lef
    }
    set stem [file rootname $spef]
    write_def $stem.extract.def
    set script [open $stem.extract.tcl w]
    foreach lef $lefs {
        puts $script [list read_lef $lef]
    }
    puts $script [list read_def $stem.extract.def]
    puts $script {set tech [ord::get_db_tech]}
    dict for {layer ohms} $cut_resistance {
        puts $script "\[\$tech findLayer $layer\] setResistance $ohms"
    }
    puts $script {define_process_corner -ext_model_index 0 X}
    puts $script [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
    puts $script [list write_spef $spef]
    close $script
    exec openroad -no_splash -no_init -threads 1 -exit $stem.extract.tcl >$stem.extract.log 2>@1
    file delete $stem.extract.def
    puts "extract: $spef by OpenROAD, log $stem.extract.log"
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
