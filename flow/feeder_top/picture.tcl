# Top picture

source flow/feeder_top/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $partition_lef] {
    read_lef $lef
}
read_def $build_dir/$design.def

# Draw the partitions, the top's cells and the pins, without wires, straps or names
save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} \
    runs/$design.png
