# The SRAM clock pins' extra hold margin out again (grt_pre.tcl)
foreach pin $::ele_sram_margins {
    unset_clock_uncertainty -hold $pin
}
puts "SRAM clock pins: hold margin of the repair removed on [llength $::ele_sram_margins] pins"

# Hold pads in front of register inputs left under the pad margin
# (grt_hold_pad.tcl): placed and routed, then each one's flavour chosen
source $::env(ELE_FLOW)/scripts/grt_hold_pad.tcl
set margin $::env(ELE_PAD_HOLD_MARGIN)
set floor $::env(SETUP_SLACK_MARGIN)
set candidates [::ele_pad::candidates $margin]
puts "Hold pads: [dict size $candidates] register inputs under $margin ps"
global_route -start_incremental
set placed [::ele_pad::insert $candidates]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set useless [::ele_pad::choose $placed $margin $floor]
if {[llength $useless]} {
    global_route -start_incremental
    foreach {name pin_name} $useless { ::ele_pad::remove $name [get_pins $pin_name] }
    global_route -end_incremental
    estimate_parasitics -global_routing
}
::ele_pad::report
puts "Hold pads: [expr {[llength $::ele_pad::pads] / 2}] kept, [expr {[llength $useless] / 2}] taken out"
