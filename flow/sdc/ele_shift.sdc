# Wismar-ELE, scan shift mode (ps, fF)

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 120 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Test controls
# scan_en switches between shift and capture at the shift rate, so it is
# timed here as data, up to the SE pins of the scan flops and clock gates.
# The whole scan test runs with test_mode high, which hands the resets
# straight to the tester and holds the memories' chip enables off.
set_case_analysis 1 [get_ports test_mode]

source flow/sdc/ele_common.sdc

# Port budgets, 30% of the shift period everywhere
source /opt/signoff/sdc.tcl
set core [port_reference clk_core]
set ring [port_reference clk_ring]

# tile, pose and segment, and score streams
port_budget $core 3000 [get_ports {tile_valid tile_last tile_data[*]}] [get_ports tile_ready]
port_budget $core 3000 [get_ports {load_valid load_last load_data[*]}] [get_ports load_ready]
port_budget $core 3000 [get_ports score_ready] [get_ports {score_valid score_data[*]}]

# register ring
port_budget $ring 3000 [get_ports {ring_in_valid ring_in_data[*]}] [get_ports {ring_out_valid ring_out_data[*]}]

# Resets reach the flops directly in test_mode, as ordinary data.
port_budget $core 3000 [get_ports rst_core_n] {}
port_budget $ring 3000 [get_ports rst_ring_n] {}

# scan ports
# scan_en and test_mode reach the clk_ring flops too, but take clk_core
# alone, because a second clock would pair a ring launch with a core capture.
port_budget $core 3000 [get_ports {scan_en test_mode}] {}
port_budget $core 3000 $core_scan_in $core_scan_out
port_budget $ring 3000 [get_ports scan_in[15]] [get_ports scan_out[15]]
