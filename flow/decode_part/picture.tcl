# Partition picture

source flow/decode_part/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/$design.def
file mkdir $build_dir/reports

# Draw cells, macros and pins without the supply straps
save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $build_dir/reports/$design.png
