# After the clock trees: SRAM clock pins onto the register tree, port budgets
# read again against the built tree, then timing repair and legalisation

set block [ord::get_db_block]

proc ele_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf buffers to the middle of their registers
# The tree builder leaves some leaf buffers at the tapping point of their
# sub-region, up to 60 um from the registers they drive, which gave clock
# slews of 72 ps at TT. The long wire is moved above the leaf buffer, where it
# drives one input.
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} { continue }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output eq "" || $output eq "NULL"} { continue }
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [$output getITerms] {
        set sink [$iterm getInst]
        if {$sink eq $inst || [string match clkload* [$sink getName]]} { continue }
        if {[string match clkbuf_* [$sink getName]]} { set leaf 0; break }
        lassign [$sink getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {!$leaf || [llength $xs] == 0} { continue }
    set cx [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set cy [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    lassign [$inst getLocation] x y
    if {abs($cx - $x) + abs($cy - $y) > [ord::microns_to_dbu 15]} {
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
        incr moved
    }
}
puts "Leaf buffers moved to their registers: $moved"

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

    # A buffer of its own just outside the macro's pin edge keeps the edge at
    # the pin sharp; the wire from the leaf driver drives only its input.
    set box [$sram getBBox]
    set side [expr {abs($px - [$box xMin]) < abs($px - [$box xMax]) ? -1 : 1}]
    set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] "sram_clock_buffer_[string map {. _} $name]"]
    $buffer setLocation [expr {$edge + $side * [ord::microns_to_dbu 3]}] $py
    $buffer setPlacementStatus PLACED
    set local [odb::dbNet_create $block "sram_clock_[string map {. _} $name]"]
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $local
    $pin connect $local
    puts [format "SRAM clock pin %s/clk takes a buffer on %s, driver %.1f um away" $name [$best getName] \
        [ord::dbu_to_microns $best_distance]]
}

# Port budgets follow the built tree: the SDC reads the registers' mean
# arrival once clock_tree_built is set.
detailed_placement
global_connect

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
