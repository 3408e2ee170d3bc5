# Layout tool options beyond OpenROAD's for the top's ECO on the routed database
# This file stands apart from layout.tcl, so that a change here redoes the ECO
# and the stages after it, not every stage of both levels.

# Let setup repair change only a few cells at a time, and move none
# Moved cells lose their routed wires, and the repair's own full timing then
# prices them as detours on the crowded die and takes the repair back.
set layout_eco_setup_moves {-few_cells -skip_cell_moves}

# Mend the markers that a detailed route left, in place, and return how many remain
proc layout_finish_route {} {
    finish_route
}
