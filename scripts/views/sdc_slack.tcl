# Worst slacks and unconstrained endpoints of one SDC at one corner

foreach name {VIEWS_CORNER VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC VIEWS_ENDPOINTS FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        exit 1
    }
}
set sdc $::env(VIEWS_SDC)
set endpoints [file normalize $::env(VIEWS_ENDPOINTS)]

source [file dirname [file normalize [info script]]]/libraries.tcl
read_verilog $::env(VIEWS_NETLIST)
link_design ele
read_spef $::env(VIEWS_SPEF)

# A flow SDC is read as sign-off reads it: from the repository root, with
# the tree built, the hold step's port budget references, without
# ELE_SCAN_FREE and with the clocks propagated after.
# A hand-off SDC must stand alone.
if {[string match flow/sdc/* $sdc]} {
    if {![info exists ::env(ELE_PORT_REFERENCE)] || ![file readable $::env(ELE_PORT_REFERENCE)]} {
        puts "ERROR no port budget reference file for $sdc"
        exit 1
    }
    cd [file dirname [file dirname [file dirname [file normalize [info script]]]]]
    unset -nocomplain ::env(ELE_SCAN_FREE)
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc [file normalize $sdc]
}

foreach clock [all_clocks] {
    puts "clock [get_property $clock name] [get_property $clock period]"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
check_setup -verbose -unconstrained_endpoints > $endpoints
puts "done"
