# Hold step on the routed database, in a session of its own
#
# Run as a hook of the detailed routing session, the step crashed in its
# first timing update (signal 11 in LumpedCapDelayCalc::findParasitic) after
# clearing the constraints and parasitics that the routing session had
# loaded, and the routed database was lost with it. In a session that has
# loaded nothing else it runs as it did on run 17's database, and the routed
# database stays on disk whatever happens here.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb

# one thread, as in the trial on run 17's database
set_thread_count 1

source $::env(ELE_FLOW)/scripts/route_hold_eco.tcl

write_db $::env(RESULTS_DIR)/5_2_route.odb
