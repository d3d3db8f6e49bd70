# Worst slack of one mode on a database, in a session of its own
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ELE_REPORT_DB)

# The clock nets are estimated before the SDC picks the port budget
# references, as in the tree stage
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(ELE_FLOW)/sdc/ele_grade.tcl
create_clock -name clk_core -period $::ele_clk_core_period [get_ports clk_core]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ELE_FLOW)/sdc/ele_$::env(ELE_REPORT_MODE).sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Mode $::env(ELE_REPORT_MODE) on $::env(ELE_REPORT_DB)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
