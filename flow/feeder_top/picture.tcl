# Top picture

source flow/feeder_top/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $partition_lef] {
    read_lef $lef
}
read_def $build_dir/${design}_final.def

# Draw the partitions, the top's cells and its signal wires, without straps, fillers or names
save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} -display_option {Misc/Instances/Names false} \
    runs/$design.png
