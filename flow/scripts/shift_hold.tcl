# Hold repair in shift mode, after the clock tree stage
#
# The functional constraints block the paths that only the test modes use,
# such as a reset port that reaches its synchroniser as data under test_mode.
# Hold does not depend on the period, so these paths get a hold-only repair
# against the shift constraints. It runs in a session of its own, because a
# port delay with a reference pin can't be replaced once read.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

# The port budgets take the registers' mean clock arrival when the SDC is
# read, so the clock nets get their estimate first. The clocks are declared
# once for that and again by the SDC.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc $::env(ELE_FLOW)/sdc/ele_shift.sdc
puts "port budget references: [lsort [array names ::clock_arrival::chosen]]"
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# The stream and ring inputs reach D pins in both modes with the same hold
# check, which the functional repairs fix as far as their setup allows. Here
# that hold would be bought again free of the functional setup, so this
# session leaves it out; sign-off still times it in shift (run 33 against
# run 35: the tile inputs at -25.7 and +8.4 ps of setup at SS).
set stream_inputs [get_ports {tile_valid tile_last tile_data[*] load_valid load_last load_data[*]
                              score_ready ring_in_valid ring_in_data[*]}]
set data_pins [lmap pin [all_registers -data_pins] {
    expr {[get_property $pin lib_pin_name] eq "D" ? $pin : [continue]}
}]
set_false_path -hold -from $stream_inputs -to $data_pins

puts "Shift mode before the hold repair"
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 3 -format end

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

puts "Shift mode after the hold repair"
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 3 -format end

write_db $::env(RESULTS_DIR)/4_cts.odb
