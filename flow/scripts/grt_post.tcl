# The SRAM clock pins' extra hold margin out again (grt_pre.tcl)
foreach pin $::ele_sram_margins {
    unset_clock_uncertainty -hold $pin
}
puts "SRAM clock pins: hold margin of the repair removed on [llength $::ele_sram_margins] pins"

# Hold pads in front of register inputs left under the pad margin
# (grt_hold_pad.tcl), then legalised and routed
source $::env(ELE_FLOW)/scripts/grt_hold_pad.tcl
global_route -start_incremental
set padded [::ele_pad::insert $::env(ELE_PAD_HOLD_MARGIN) $::env(SETUP_SLACK_MARGIN)]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
::ele_pad::report
puts "Hold pads: $padded inserted"
