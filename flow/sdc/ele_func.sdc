# Wismar-ELE, functional mode (ps, fF)

# clk_core, at the speed grade's period (design.json)
source flow/sdc/ele_grade.tcl
create_clock -name clk_core -period $::ele_clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 4000 [get_ports clk_ring]
set_clock_uncertainty -setup 120 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Test controls
# Functional operation never raises test_mode, so the resets come from their
# synchronisers and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# Functional operation never shifts, so every scan flop takes D. The flow sets
# ELE_SCAN_FREE and leaves scan_en free, so that hold repair also works on the
# shift paths. Its setup there is cut because scan_en changes only with the
# clocks stopped or at the 100 MHz shift rate, which the shift mode times.
if {[info exists ::env(ELE_SCAN_FREE)]} {
    set_false_path -setup -from [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

source flow/sdc/ele_common.sdc

# Resets
# rst_core_n and rst_ring_n are asynchronous and each enters a two-flop
# synchroniser, so the path gets one clk_core period and no hold check. In
# shift they reach the flops through test_mode as ordinary data instead.
set reset_inputs [get_ports {rst_core_n rst_ring_n}]
set synchronisers [get_pins -hier *sync_q1*/D]
set_max_delay -ignore_clock_latency $::ele_clk_core_period -from $reset_inputs -to $synchronisers
set_false_path -hold -from $reset_inputs -to $synchronisers

# Port budgets
source /opt/signoff/sdc.tcl
set core [port_reference clk_core]
set ring [port_reference clk_ring]

# tile stream, west edge
port_budget $core 650 [get_ports {tile_valid tile_last tile_data[*]}] [get_ports tile_ready]

# pose and segment stream, south edge
port_budget $core 450 [get_ports {load_valid load_last load_data[*]}] [get_ports load_ready]

# score stream, south edge
port_budget $core 500 [get_ports score_ready] [get_ports {score_valid score_data[*]}]

# register ring, north edge
port_budget $ring 1600 [get_ports {ring_in_valid ring_in_data[*]}] [get_ports {ring_out_valid ring_out_data[*]}]

# scan ports, half of their clock (rounded up to the picosecond)
# scan_en and test_mode reach the clk_ring flops too, but take clk_core
# alone, because a second clock would pair a ring launch with a core capture.
set core_half [expr {int(ceil($::ele_clk_core_period / 2.0))}]
port_budget $core $core_half [get_ports {scan_en test_mode}] {}
port_budget $core $core_half $core_scan_in $core_scan_out
port_budget $ring 2000 [get_ports scan_in[15]] [get_ports scan_out[15]]
