# Flat design loading

# Read both levels at one corner with their parasitics, and the top's constraints in one mode
# The parasitics of a corner are the files CORNER.spef in each level's folder.
proc open_flat {corner mode} {
    global top_design partition_design top_netlist partition_netlist top_parasitics partition_parasitics
    global sdc_file driver_libs macro_libs

    # Stop on a missing input
    set top_spef $top_parasitics/$corner.spef
    set partition_spef $partition_parasitics/$corner.spef
    foreach path [list $top_netlist $partition_netlist $top_spef $partition_spef] {
        if {![file isfile $path]} {
            error "flat: missing input $path"
        }
    }

    # Read the corner's cells, the port driver's library of the same corner, and the macros
    foreach lib [concat [corner_libs $corner] [string map [list _SS_ _${corner}_] $driver_libs] $macro_libs] {
        read_liberty $lib
    }

    # Link the top over the partition's netlist
    read_verilog $partition_netlist
    read_verilog $top_netlist
    link_design -hier $top_design
    set instances {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq $partition_design} {
            lappend instances [get_full_name $cell]
        }
    }
    if {![llength $instances]} {
        error "flat: $top_design holds no instance of $partition_design"
    }

    # Read the top's parasitics, then the partition's into each instance
    read_spef $top_spef
    foreach instance $instances {
        read_spef -path $instance $partition_spef
    }
    puts "flat: $corner $mode, [llength $instances] instances of $partition_design, parasitics $top_spef and $partition_spef"

    # Constrain the mode after the tree, so that port budgets count from the registers' mean arrival
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    return $instances
}
