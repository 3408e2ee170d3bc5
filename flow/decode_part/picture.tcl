# Partition picture

source flow/decode_part/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/${design}_final.def

# Draw cells, macros, pins and signal wires without the supply straps and the fillers
save_image -resolution 0.3 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} -display_option {Misc/Instances/Names false} \
    runs/$design.png
