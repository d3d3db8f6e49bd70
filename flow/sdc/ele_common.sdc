# Wismar-ELE, constraints shared by every mode (ps, fF)

# Inputs are held 0 ps after the reference arrival. The flow once repaired
# input hold against 15 ps more than this, after the first pass's routed port
# hold came out 14 ps below the flow's estimate; with the balanced tree that
# margin put nine hold buffers on the tile inputs and left their setup at
# -41.9 ps after the tree stage (+12.1 ps without it, on the same placement).
# The flow's hold margin of 15 ps and the repair at global routing, with the
# router's parasitics, now cover ports as they cover every other path.
set input_hold_margin 0

proc port_budget {clock delay inputs outputs args} {
    # a named reference register's distance from the mean (port_reference)
    set name [lindex $clock [lsearch -exact $clock -clock]+1]
    set pad 0
    if {[info exists ::port_reference_pad($name)]} {
        set pad $::port_reference_pad($name)
    }
    if {[llength $inputs]} {
        set_input_delay -max [expr {$delay + $pad}] {*}$clock {*}$args $inputs
        set_input_delay -min [expr {$::input_hold_margin - $pad}] {*}$clock {*}$args $inputs
    }
    if {[llength $outputs]} {
        set_output_delay -max [expr {$delay + $pad}] {*}$clock {*}$args $outputs
        set_output_delay -min [expr {-$pad}] {*}$clock {*}$args $outputs
    }
}

# Port budget reference
# Registers near the mean clock arrival tie within thousandths of a
# picosecond, so a session of its own can pick another one. The hold step
# picks one for each clock on the routed design with both corners loaded
# (route_hold_reference.tcl), and every later session names it through
# ELE_PORT_REFERENCE. Before the tree, in the flow's stages and where the file
# is not written yet (sign-off's early check of the placed design),
# at_mean_arrival picks.
proc port_reference {clock} {
    if {![info exists ::env(ELE_PORT_REFERENCE)] || ![info exists ::clock_tree_built] || !$::clock_tree_built
        || [catch {source $::env(ELE_PORT_REFERENCE)}]} {
        unset -nocomplain ::port_reference_pad($clock)
        return [at_mean_arrival $clock]
    }
    set pins [get_pins $::port_reference_pin($clock)]
    if {[llength $pins] != 1} {
        error "port reference $::port_reference_pin($clock) of $clock names [llength $pins] pins"
    }
    # The named register is the one nearest the mean, but not at it: on run
    # 36's layout clk_ring's nearest register sat 0.84 ps before the mean at
    # FF, and every ring budget came out 0.84 ps short of its limit against
    # the mean. Each budget widens, -max later and -min earlier, by the
    # register's largest distance from the mean at the corners loaded here,
    # rounded up to the next 0.01 ps and 0.01 ps more (port_budget).
    lassign [::clock_arrival::measure $clock] name arrivals means
    set times [::clock_arrival::at_vertex [lindex [[lindex $pins 0] vertices] 0] rise 1]
    if {![dict size $means] || ![dict exists $times $name]} {
        error "port reference $::port_reference_pin($clock) of $clock has no clock arrival"
    }
    set offset 0.0
    dict for {corner time} [dict get $times $name] {
        set offset [expr {max($offset, abs($time - [dict get $means $corner]))}]
    }
    set ::port_reference_pad($clock) [expr {(ceil(100.0 * [sta::time_sta_ui $offset]) + 1) / 100.0}]
    return [list -clock $clock -reference_pin $pins]
}

# Chains 0 to 14 shift on clk_core, chain 15 on clk_ring.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

# Drive and load at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their cells get 10% each way. Their
# setup and hold checks get 10% more in both directions. OpenSTA derates a
# check only with -cell_check, late for setup and early for hold.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]

# Register bridge, clk_ring and clk_core
# Every bound below is one clk_core period of the speed grade (design.json).
source flow/sdc/ele_grade.tcl

# The request, acknowledge and ring reset levels cross into two-flop
# synchronisers, and each crossing gets one clk_core period and no hold check.
set bridge_synchronisers [get_pins -hier *u_bridge*sync_q1*/D]
set_max_delay -ignore_clock_latency $::ele_clk_core_period -from [all_registers] -to $bridge_synchronisers
set_false_path -hold -from [all_registers] -to $bridge_synchronisers

# The address and write data are held stable from before the request rises
# until after the acknowledge has fallen, so the same bound applies. It ends
# on every endpoint that clk_core captures, clock gate enables and SRAM pins
# included: the address decodes into the configuration registers' clock gate
# enables too, and a bound that ended on the registers alone left those
# paths timed as an ordinary clk_ring to clk_core path, whose window follows
# the two periods (at 909 and 4000 ps they share none).
set ring_held [get_cells -hier {*u_bridge*held_write* *u_bridge*held_address*}]
set_max_delay -ignore_clock_latency $::ele_clk_core_period -from $ring_held -to [get_clocks clk_core]
set_false_path -hold -from $ring_held -to [get_clocks clk_core]

# The read data and status are held stable from before the acknowledge rises
# until the next request, so the same bound applies, again to every endpoint
# of the capturing clock.
set core_held [get_cells -hier {*u_bridge*held_read_data* *u_bridge*held_status*}]
set_max_delay -ignore_clock_latency $::ele_clk_core_period -from $core_held -to [get_clocks clk_ring]
set_false_path -hold -from $core_held -to [get_clocks clk_ring]
