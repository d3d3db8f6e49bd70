# The SRAM clock pins' extra hold margin out again (grt_pre.tcl)
foreach pin $::ele_sram_margins {
    unset_clock_uncertainty -hold $pin
}
puts "SRAM clock pins: hold margin of the repair removed on [llength $::ele_sram_margins] pins"
