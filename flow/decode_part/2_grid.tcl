# Partition taps and power grid

source flow/decode_part/settings.tcl
source flow/common/stage.tcl
open_stage $build_dir/1_floorplan.odb

# Place taps, cutting rows 2 um beside the macros
# Rows run on right above and below macros, so that the rows over the south
# row and around the register files hold rails and taps. A pitch of 20 um
# keeps every cell within the kit's 30 um of a tap.
tapcell -distance 20 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 2.0 -halo_width_y 0.0

# Join supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid of M1 and M2 rails and M5 straps, which the top joins from M6
# A register file is 8.4 um wide, so straps at 5.4 um cross it once, and its
# current then comes through the 18 vias of that one strap pair (0.9% drop
# against the 0.5% share). At 2.7 um every macro is crossed at least three
# times, for 12% of the M5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2 \
    -snap_to_grid -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join the macros' M4 rails to the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
    -halo {2.0 0.0 2.0 0.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Stop on a grid in pieces
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_grid
