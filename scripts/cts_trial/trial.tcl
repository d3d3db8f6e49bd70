# The clock tree stage of the flow, with the tree builder's arguments and
# the post script given by trial.sh
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(ELE_FLOW)/scripts/cts_pre.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(TRIAL_CTS_ARGUMENTS)
estimate_parasitics -placement
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
source $::env(TRIAL_POST)
write_db $::env(RESULTS_DIR)/4_trial.odb
