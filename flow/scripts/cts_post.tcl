# After the clock trees: SRAM clock pins onto the register tree, port budgets
# read again against the built tree, then timing repair and legalisation

set block [ord::get_db_block]

proc ele_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM clock pin joins the leaf net, among those that now clock the
# registers of its former net, whose driver lies nearest the pin.
foreach entry $::ele_sram_clocks {
    lassign $entry name net_name sinks
    set sram [$block findInst $name]
    set pin [$sram findITerm clk]
    lassign [ele_pin_centre $pin] px py
    set best ""
    set best_distance 0
    set seen {}
    foreach sink $sinks {
        lassign $sink inst_name mterm
        set leaf [[[$block findInst $inst_name] findITerm $mterm] getNet]
        if {$leaf eq "NULL" || [dict exists $seen [$leaf getName]]} { continue }
        dict set seen [$leaf getName] 1
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { continue }
        lassign [ele_pin_centre $driver] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf net found for SRAM $name" }
    $pin connect $best
    puts [format "SRAM clock pin %s/clk joins %s, driver %.1f um away" $name [$best getName] \
        [ord::dbu_to_microns $best_distance]]
}

# Port budgets follow the built tree: the SDC reads the registers' mean
# arrival once clock_tree_built is set.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(ELE_FLOW)/sdc/ele_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
