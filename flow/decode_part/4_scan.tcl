# Partition scan swap

source flow/decode_part/settings.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage $build_dir/3_pins.odb

# Swap the flops for scan flops before placement, so that placement sees their size
swap_scan_flops scan_en

save_stage 4_scan
