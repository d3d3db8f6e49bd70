# Scan chains stitched by location, run after global placement; the output
# port buffers then move to their pins (port_buffers.tcl)
#
# Chains 0 to 14 hold the clk_core flops, balanced to within one flop;
# chain 15 holds the clk_ring flops. The scan ports sit on the east edge, so
# each chain takes a horizontal band of the core: it runs west along the
# band's upper half and comes back east along its lower half. A synchroniser's
# first stage is followed by its own second stage, and no chain ends on a
# first stage. SDFH has only QN, so every stage inverts.

set block [ord::get_db_block]

proc ele_name_of {inst} { return [$inst getName] }

# The net that a scan_in port's flop inputs hang on: the port's net, or the
# output of the port buffer that the flow put on it.
proc ele_port_sink_net {bterm} {
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [$load isInputSignal]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
        }
    }
    return $net
}

# The output pin of an instance, or "" when it has none
proc ele_output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The driver of a net, or "" when it has none
proc ele_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Members of each clock domain
set ring_flops {}
foreach cell [all_registers -clock clk_ring] {
    dict set ring_flops [[sta::sta_to_db_inst $cell] getName] 1
}

set core {}
set ring {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y]
    if {[dict exists $ring_flops [$inst getName]]} {
        lappend ring $entry
    } else {
        lappend core $entry
    }
}

# One band: west along the upper half, east along the lower half
proc ele_loop_order {entries} {
    set by_y [lsort -real -index 2 $entries]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -real -increasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
    return [lmap entry [concat $upper $lower] {lindex $entry 0}]
}

# A first stage is followed by its own second stage where both are in the
# chain, and the chain never ends on a first stage.
proc ele_order_synchronisers {chain} {
    set names [lmap inst $chain {$inst getName}]
    foreach inst $chain {
        set name [$inst getName]
        if {![string match *sync_q1* $name]} { continue }
        set partner [string map {sync_q1 sync_q2} $name]
        set at [lsearch -exact $names $partner]
        if {$at < 0} { continue }
        set moved [lindex $chain $at]
        set chain [lreplace $chain $at $at]
        set names [lreplace $names $at $at]
        set here [lsearch -exact $names $name]
        set chain [linsert $chain [expr {$here + 1}] $moved]
        set names [linsert $names [expr {$here + 1}] $partner]
    }
    set last [expr {[llength $chain] - 1}]
    while {[string match *sync_q1* [[lindex $chain end] getName]]} {
        # move the last non-first-stage flop to the end
        for {set i $last} {$i >= 0} {incr i -1} {
            if {![string match *sync_q1* [[lindex $chain $i] getName]]} { break }
        }
        if {$i < 0} { error "scan chain holds first stages only" }
        set moved [lindex $chain $i]
        set chain [lreplace $chain $i $i]
        lappend chain $moved
    }
    return $chain
}

# Bands of the core flops, by height
set core [lsort -real -index 2 $core]
set total [llength $core]
set start 0
set chains {}
for {set c 0} {$c < 15} {incr c} {
    set count [expr {$total / 15 + ($c < $total % 15 ? 1 : 0)}]
    lappend chains [ele_order_synchronisers [ele_loop_order [lrange $core $start [expr {$start + $count - 1}]]]]
    incr start $count
}
lappend chains [ele_order_synchronisers [ele_loop_order $ring]]

# Stitching
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains stitched by flow/scripts/scan_stitch.tcl after global placement (generated)"
puts $report "# chain length first last"
set ties {}
for {set c 0} {$c < 16} {incr c} {
    set chain [lindex $chains $c]
    set in_net [ele_port_sink_net [$block findBTerm "scan_in\[$c\]"]]
    set previous $in_net
    set i 0
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${c}_$i"]
            $qn connect $net
        }
        set previous $net
        incr i
    }

    # scan_out: the port buffer's input takes the last QN. Where the port is
    # tied and has no buffer, a new buffer beside the last flop drives it, so
    # that no port meets the flop's functional net directly.
    set out_port [$block findBTerm "scan_out\[$c\]"]
    set out_net [$out_port getNet]
    set driver [ele_driver $out_net]
    set driver_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
    if {$driver_inst eq "" || ![string match BUF* [[$driver_inst getMaster] getName]]} {
        $out_port disconnect
        lappend ties $out_net
        set out_net [odb::dbNet_create $block "scan_out_net$c"]
        $out_port connect $out_net
        set driver_inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer$c"]
        $driver_inst setLocation {*}[[lindex $chain end] getLocation]
        $driver_inst setPlacementStatus PLACED
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $out_net }
        }
    }
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal]} {
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $iterm disconnect
                lappend ties $old
            }
            $iterm connect $previous
        }
    }
    puts $report "$c [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    puts "Scan chain $c: [llength $chain] flops"
}
close $report

# Tie cells and nets that now drive nothing
foreach net [lsort -unique $ties] {
    if {$net eq "NULL"} { continue }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        set driver [ele_driver $net]
        if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $net
    }
}

# Buffers that now drive nothing: until the stitching, every flop's SI hung on
# its chain's scan_in, and the timing-driven global placement buffered those
# nets of about 560 loads each; once each SI takes the previous flop, those
# buffer trees have no load left (482 buffers on the placement of commit
# 17c92fe; 369 buffers without a load were still in run 10's final
# netlist). A removed buffer can
# leave the one before it without a load, so the search follows the tree
# back to its root.
proc ele_unloaded {net} {
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 0 }
    }
    return 1
}

set pending {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    set output [ele_output_of $inst]
    if {$output ne "" && [$output getNet] ne "NULL" && [ele_unloaded [$output getNet]]} {
        lappend pending $inst
    }
}
set removed 0
while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    set output [[ele_output_of $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    if {$input eq "" || $input eq "NULL" || ![ele_unloaded $input]} { continue }
    set driver [ele_driver $input]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend pending [$driver getInst]
    }
}
puts "Scan stitching: $removed buffers that drove only scan inputs removed"

# Then the output port buffers, the scan_out buffers among them, move to
# their pins
source $::env(ELE_FLOW)/scripts/port_buffers.tcl
