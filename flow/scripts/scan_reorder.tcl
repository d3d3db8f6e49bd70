# Scan chains reordered by clock leaf, once the clock tree is built
#
# Neighbours by location often hang on different clock gates, so a scan link
# between them shares little of its clock path, and the skew and the derates
# of the rest fall on a link with one cell of data delay. Each chain keeps
# its flops, its ports and its loop through the band; inside it, the flops of
# one leaf net follow each other, the leaves in the order in which the loop
# first meets them. A synchroniser's first stage is still followed by its own
# second stage, and no chain ends on a first stage. A scan link that
# placement repair buffered is followed through its buffers, and those that
# drive nothing once the chain is stitched again are removed.

proc ele_scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return $iterm
        }
    }
    return ""
}

proc ele_chain_flops {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set first [ele_scan_load $net]
    # the port buffer, where the flow put one
    if {$first eq ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set net [[ele_output [$iterm getInst]] getNet]
                set first [ele_scan_load $net]
            }
        }
    }
    if {$first eq ""} { error "scan_in\[$chain\] reaches no scan input" }
    set flops {}
    set buffers {}
    set load $first
    while {$load ne ""} {
        set inst [$load getInst]
        if {[llength $flops] > 20000} { error "scan chain $chain does not end" }
        lappend flops $inst
        lassign [ele_scan_next [[$inst findITerm QN] getNet] 0] load link
        lappend buffers {*}$link
    }
    return [list $net $flops $buffers]
}

# The next flop's scan input on a net, directly or through the buffers that
# placement repair put on a long scan link; returns the scan input and those
# buffers, or an empty scan input at the chain's end
proc ele_scan_next {net depth} {
    set si [ele_scan_load $net]
    if {$si ne ""} { return [list $si {}] }
    if {$depth >= 10} { return [list "" {}] }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { continue }
        set output [ele_output $inst]
        if {$output eq "" || [$output getNet] eq "NULL"} { continue }
        lassign [ele_scan_next [$output getNet] [expr {$depth + 1}]] si link
        if {$si ne ""} { return [list $si [concat [list [$inst getName]] $link]] }
    }
    return [list "" {}]
}

# Buffers of the old scan links that drive nothing once the chain is
# stitched again, removed with their output nets; a buffer that also drives
# functional loads stays
proc ele_remove_unloaded_buffers {block names} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { continue }
            set net [[ele_output $inst] getNet]
            if {$net ne "NULL"} {
                if {[llength [$net getBTerms]]} { continue }
                set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
                if {[llength $loads]} { continue }
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
            incr removed
            set again 1
        }
    }
    return $removed
}

# Whether a load of the last flop's output leads to the chain's scan_out
# port through buffers that drive nothing else: the port buffer itself, or the
# buffers that placement repair put on the wire up to it, since the port
# buffer stands at its pin
proc ele_leads_to_scan_out {iterm chain} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        set output [ele_output $inst]
        if {$output eq ""} { return 0 }
        set net [$output getNet]
        if {$net eq "NULL"} { return 0 }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [expr {[llength $bterms] == 1 && [[lindex $bterms 0] getName] eq "scan_out\[$chain\]"
                          && [llength [$net getITerms]] == 1}]
        }
        set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[llength $loads] != 1 || [llength [$net getITerms]] != 2} { return 0 }
        set iterm [lindex $loads 0]
    }
    return 0
}

# The input of the buffer that drives scan_out alone, at its pin
proc ele_scan_out_buffer {block chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [ele_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] != 1
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan chain $chain: scan_out\[$chain\] has no port buffer of its own"
    }
    return [[$driver getInst] findITerm A]
}

proc ele_reorder_chain {block chain} {
    lassign [ele_chain_flops $block $chain] in_net flops link_buffers
    set last_net [[[lindex $flops end] findITerm QN] getNet]
    set out_buffer ""
    foreach iterm [$last_net getITerms] {
        if {[$iterm isInputSignal] && [ele_leads_to_scan_out $iterm $chain]} {
            set out_buffer $iterm
        }
    }
    # Placement repair can buffer the last flop's output as one tree with its
    # functional loads; the port buffer alone then leaves that tree.
    if {$out_buffer eq ""} {
        set out_buffer [ele_scan_out_buffer $block $chain]
        puts "Scan chain $chain: its last flop reaches scan_out\[$chain\] through shared buffers; the port buffer leaves them"
    }

    # leaves in the order of the loop, flops of a leaf together
    set leaves {}
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    dict for {leaf members} $leaves { lappend order {*}$members }

    # synchronisers
    set names [lmap inst $order {$inst getName}]
    foreach inst $order {
        set name [$inst getName]
        if {![string match *sync_q1* $name]} { continue }
        set at [lsearch -exact $names [string map {sync_q1 sync_q2} $name]]
        if {$at < 0} { continue }
        set partner [lindex $order $at]
        set order [lreplace $order $at $at]
        set names [lreplace $names $at $at]
        set here [lsearch -exact $names $name]
        set order [linsert $order [expr {$here + 1}] $partner]
        set names [linsert $names [expr {$here + 1}] [$partner getName]]
    }
    while {[string match *sync_q1* [[lindex $order end] getName]]} {
        set at [lsearch -not -glob $names *sync_q1*]
        if {$at < 0} { error "scan chain $chain holds first stages only" }
        set moved [lindex $order $at]
        set order [concat [lreplace $order $at $at] [list $moved]]
        set names [lmap inst $order {$inst getName}]
    }

    # links counted before and after: a link joins two flops on different leaves
    set before 0
    set after 0
    foreach list [list $flops $order] kind {before after} {
        for {set i 1} {$i < [llength $list]} {incr i} {
            if {[[[lindex $list $i] findITerm CLK] getNet] ne [[[lindex $list [expr {$i - 1}]] findITerm CLK] getNet]} {
                incr $kind
            }
        }
    }

    # stitching
    set previous $in_net
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $out_buffer disconnect
    $out_buffer connect $previous
    set removed [ele_remove_unloaded_buffers $block $link_buffers]
    puts "Scan chain $chain: [llength $order] flops, links across clock leaves $before before, $after after,\
          [llength $link_buffers] buffers on the old links, $removed of them removed"
}
