# After the clock trees: leaves, SRAM clock pins and balancing, scan chains by
# clock leaf, port budgets read again against the finished tree, then timing
# repair and legalisation

set block [ord::get_db_block]

source $::env(ELE_FLOW)/scripts/clock_balance.tcl
set ::ele_clock_cells 0

# Long leaves split, every leaf buffer to the middle of its registers
# The tree builder clusters the ungated registers, which lie all over the
# core, into leaves up to 140 um long; their clock slew reached 106 ps with
# the placement estimate. A leaf now spans at most 30 um along either axis.
set core_sinks [ele_sinks clk_core]
ele_split_leaves $block $core_sinks 30
ele_centre_leaves $block $core_sinks 15
ele_gather_dummy_loads $block

# The tile inputs' leaves behind a buffer beside them (run 33: the tile
# inputs from -46.0 to -25.7 ps at the tree stage)
estimate_parasitics -placement
ele_gather_port_leaves $block {u_tile_port.input_*} 20
detailed_placement

# Arrivals against the built tree, with the constraints of placement, since
# a port delay with a reference pin can be read only once in a session
set_propagated_clock [all_clocks]
estimate_parasitics -placement
ele_report_spread clk_core built
ele_report_spread clk_ring built

# Gates whose registers come out past nearly all others move up their chains
# A gate's new clock net is longer or busier than the estimate assumes, so
# the move is measured again and repeated.
set core_arrivals [ele_arrivals clk_core]
set reference [lindex $core_arrivals [expr {[llength $core_arrivals] * 95 / 100}]]
foreach round {1 2 3 4} {
    set moved [ele_hasten_gates $block clk_core $reference]
    estimate_parasitics -placement
    if {!$moved} { break }
}
ele_remove_idle_tree_cells $block
estimate_parasitics -placement
ele_report_spread clk_core "gates moved up"

# The registers' target is the arrival that all but 1% of them meet before
# balancing; only delay is added, so the latest registers set it.
set core_arrivals [ele_arrivals clk_core]
set core_target [lindex $core_arrivals [expr {[llength $core_arrivals] * 99 / 100}]]
set ring_arrivals [ele_arrivals clk_ring]
set ring_target [lindex $ring_arrivals [expr {[llength $ring_arrivals] * 99 / 100}]]
ele_hang_srams $block $::ele_sram_clocks $core_target
estimate_parasitics -placement
foreach round {1 2 3} {
    if {![ele_rehang_srams clk_core $core_target]} { break }
    estimate_parasitics -placement
}

ele_balance clk_core clk_core $core_target 4
ele_balance clk_ring clk_ring $ring_target 4
ele_trim_srams clk_core $core_target
detailed_placement
estimate_parasitics -placement
ele_report_spread clk_core balanced
ele_report_spread clk_ring balanced

# Scan chains by clock leaf, clk_core chains only
source $::env(ELE_FLOW)/scripts/scan_reorder.tcl
for {set chain 0} {$chain < 15} {incr chain} {
    ele_reorder_chain $block $chain
}

# Port budgets follow the built tree: the SDC reads the registers' mean
# arrival once clock_tree_built is set.
detailed_placement
global_connect

# The clocks are declared once so that the clock nets get their estimate
# before the SDC reads the arrivals.
sta::clear_sta
source $::env(ELE_FLOW)/sdc/ele_grade.tcl
create_clock -name clk_core -period $::ele_clk_core_period [get_ports clk_core]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ELE_FLOW)/sdc/ele_func.sdc
puts "port budget references: [lsort [array names ::clock_arrival::chosen]]"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
check_placement -verbose
