# Port budget reference registers, picked once on the routed design
#
# With both corners and the extracted parasitics loaded, at_mean_arrival
# takes the register nearest the mean at every corner. The hold step's scenes,
# sign-off and the views then name it (ELE_PORT_REFERENCE) instead of picking
# again, each with one corner loaded.
foreach name {ELE_ECO_DB ELE_ECO_SPEF ELE_PORT_REFERENCE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set out $::env(ELE_PORT_REFERENCE)
unset ::env(ELE_PORT_REFERENCE)
unset -nocomplain ::env(ELE_SCAN_FREE)

suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(ELE_ECO_DB)
foreach corner {slow fast} { read_spef -corner $corner $::env(ELE_ECO_SPEF) }

set ::clock_tree_built 1
cd $::env(ELE_ROOT)
source flow/sdc/ele_func.sdc

set file [open $out.tmp w]
puts $file "# Port budget reference registers, written by flow/scripts/route_hold_reference.tcl"
foreach clock {clk_core clk_ring} {
    set names [array names ::clock_arrival::chosen $clock,*]
    if {[llength $names] != 1} { error "at_mean_arrival chose [llength $names] registers for $clock" }
    set pin [string range [lindex $names 0] [string length $clock,] end]
    puts [format "reference %s %s, mean %.2f ps slow and %.2f ps fast, late %.2f ps slow, early %.2f ps fast" \
        $clock $pin [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast] \
        [get_property [get_pins [string map {[ \\[ ] \\]} $pin]] arrival_max_rise] \
        [get_property [get_pins [string map {[ \\[ ] \\]} $pin]] arrival_min_rise]]
    puts $file "set ::port_reference_pin($clock) {[string map {[ \\[ ] \\]} $pin]}"
}
close $file
file rename -force $out.tmp $out
