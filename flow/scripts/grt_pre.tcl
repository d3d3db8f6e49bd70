# Extra hold margin at the SRAM clock pins, for the repair at global routing
#
# Each SRAM's clock leaves the tree at a tap and runs on one long wire to a
# buffer and the SRAM's clock gate beside the macro. Extracted after detailed
# routing, that wire made tile bank 0's write data pins 24 ps shorter of hold
# than the global route estimate (run 17: -9.0 ps against at least +15 ps,
# over 160 um). The repair here therefore sees each SRAM clock pin's hold
# uncertainty raised by 0.15 ps a micron of its wire. The post-route hold step reads the real
# figure, and grt_post.tcl takes the margin out again before the SDC is
# written.
set block [ord::get_db_block]
set ::ele_sram_margins {}
foreach tap [$block getInsts] {
    set name [$tap getName]
    if {![regexp {^sram_clock_tap_(.*)$} $name -> tag]} { continue }
    set buffer [$block findInst sram_clock_buffer_$tag]
    if {$buffer eq "NULL"} { error "no clock buffer for $name" }
    lassign [$tap getLocation] tx ty
    lassign [$buffer getLocation] bx by
    set length [ord::dbu_to_microns [expr {abs($tx - $bx) + abs($ty - $by)}]]
    set margin [expr {0.15 * $length}]
    set pins {}
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
        set gate [$load getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} { continue }
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    if {![llength $pins]} { error "no SRAM on $name" }
    foreach pin $pins {
        set_clock_uncertainty -hold [expr {8 + $margin}] $pin
        lappend ::ele_sram_margins $pin
        puts [format "SRAM clock pin %s: wire %.1f um, hold uncertainty %.1f ps" \
            [get_full_name $pin] $length [expr {8 + $margin}]]
    }
}
if {![llength $::ele_sram_margins]} { error "no SRAM clock tap found" }
