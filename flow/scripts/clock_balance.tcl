# Clock tree procedures for cts_post.tcl: long leaves split, SRAM clock pins
# hung on the tree by latency, and every branch delayed up to a common target

proc ele_sta_pin {iterm} {
    return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc ele_arrival {iterm} {
    set value [get_property [ele_sta_pin $iterm] arrival_max_rise]
    if {![string is double -strict $value]} { return "" }
    return $value
}

proc ele_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc ele_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The clock input of a tree cell: A of a buffer, CLK of a clock gate
proc ele_clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && $iterm ne ""} { return $iterm }
    }
    return ""
}

proc ele_centre {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                 [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Register and SRAM clock pins of one clock, as database pins
proc ele_sinks {clock} {
    set sinks [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
        dict set sinks [sta::sta_to_db_pin $pin] 1
    }
    return $sinks
}

# Split long leaves
# A leaf net whose registers spread over more than max_extent along either
# axis is halved along its longer side until every group fits. Each group
# gets a copy of the leaf buffer at its middle, all fed from the leaf buffer's
# input net, so the long wire runs ahead of the buffers and drives a few
# inputs only.
proc ele_extent {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc ele_halve {iterms max_dbu} {
    lassign [ele_extent $iterms] width height
    if {max($width, $height) <= $max_dbu || [llength $iterms] < 2} { return [list $iterms] }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms {
        lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set ordered {}
    foreach pair [lsort -integer -index 0 $keyed] { lappend ordered [lindex $pair 1] }
    set half [expr {[llength $ordered] / 2}]
    return [concat [ele_halve [lrange $ordered 0 [expr {$half - 1}]] $max_dbu] \
                   [ele_halve [lrange $ordered $half end] $max_dbu]]
}

proc ele_split_leaves {block sinks max_extent} {
    set max_dbu [ord::microns_to_dbu $max_extent]
    set split 0
    set added 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} { continue }
        set output [ele_output $inst]
        if {$output eq ""} { continue }
        set net [$output getNet]
        if {$net eq "NULL"} { continue }
        set loads {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} { continue }
            if {[string match clkload* [[$iterm getInst] getName]]} { continue }
            if {![dict exists $sinks $iterm]} { set leaf 0; break }
            lappend loads $iterm
        }
        if {!$leaf || [llength $loads] < 2} { continue }
        set groups [ele_halve $loads $max_dbu]
        if {[llength $groups] < 2} { continue }
        set input_net [[ele_clock_input $inst] getNet]
        set master [$inst getMaster]
        foreach members [lrange $groups 1 end] {
            set name "clock_split_[incr ::ele_clock_cells]"
            set copy [odb::dbInst_create $block $master $name]
            set copy_net [odb::dbNet_create $block "${name}_net"]
            $copy_net setSigType CLOCK
            [ele_clock_input $copy] connect $input_net
            [ele_output $copy] connect $copy_net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $copy_net
            }
            lassign [ele_centre $members] x y
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr added
        }
        lassign [ele_centre [lindex $groups 0]] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr split
    }
    puts "Long leaves split: $split, leaf buffers added: $added"
}

# Leaf buffers to the middle of their registers
# The tree builder leaves some leaf buffers at the tapping point of their
# sub-region, tens of microns from the registers they drive.
proc ele_centre_leaves {block sinks max_offset} {
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_* $name] && ![string match clock_split_* $name]} { continue }
        set output [ele_output $inst]
        if {$output eq "" || [$output getNet] eq "NULL"} { continue }
        set loads {}
        set leaf 1
        foreach iterm [[$output getNet] getITerms] {
            if {$iterm eq $output || [string match clkload* [[$iterm getInst] getName]]} { continue }
            if {![dict exists $sinks $iterm]} { set leaf 0; break }
            lappend loads $iterm
        }
        if {!$leaf || ![llength $loads]} { continue }
        lassign [ele_centre $loads] cx cy
        lassign [$inst getLocation] x y
        if {abs($cx - $x) + abs($cy - $y) > [ord::microns_to_dbu $max_offset]} {
            $inst setLocation $cx $cy
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    puts "Leaf buffers moved to their registers: $moved"
}

# Leaves of the registers that capture an input port, fed through a buffer
# of their own beside them where their parent stands far away. The parent's
# wire then drives one input instead of spreading to every leaf, and wire
# delay, which hardly changes between SS and FF, gives way to cell delay,
# which balancing adds back and which scales like the rest of the tree.
proc ele_gather_port_leaves {block pattern max_distance} {
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} { continue }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
        set driver [ele_driver [$clock getNet]]
        if {$driver eq ""} { continue }
        set leaf [$driver getInst]
        if {![string match BUF* [[$leaf getMaster] getName]]} { continue }
        set input [ele_clock_input $leaf]
        if {[$input getNet] eq "NULL"} { continue }
        dict set groups [[$input getNet] getName] $input 1
    }
    set gathered 0
    dict for {name inputs} $groups {
        set inputs [dict keys $inputs]
        set parent [ele_driver [$block findNet $name]]
        if {$parent eq "" || [llength $inputs] < 2} { continue }
        lassign [ele_centre $inputs] cx cy
        lassign [[$parent getInst] getLocation] px py
        set distance [ord::dbu_to_microns [expr {abs($cx - $px) + abs($cy - $py)}]]
        if {$distance <= $max_distance} { continue }
        set loads [lmap input $inputs {ele_sta_pin $input}]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads \
            -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
            -buffer_name clock_gather_ -net_name clock_gather_net_
        puts [format "Port leaves on %s: %d gathered behind a buffer %.1f um from their parent" \
            $name [llength $inputs] $distance]
        incr gathered
    }
    puts "Port leaf groups gathered: $gathered"
}

# The buffered part of a clock's tree above its clock gates
proc ele_ungated_nets {port_name} {
    set block [ord::get_db_block]
    set nets {}
    set queue [list [[$block findBTerm $port_name] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] || [[$iterm getMTerm] getName] ne "A"} { continue }
            set output [ele_output $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    return $nets
}

# SRAM clock gates onto the register tree by latency
# Each SRAM's clock gate goes just outside its pin edge, with a buffer of its
# own beside it, fed by a tap buffer on the nearest ungated tree net whose
# estimated arrival at the SRAM pin is at least 40 ps ahead of the registers'
# target. The balancing then adds the delay in front of the tap. The estimate
# is rough, hence the 40 ps.
proc ele_hang_srams {block srams target} {
    set candidates [ele_ungated_nets clk_core]
    set tap_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    foreach entry $srams {
        lassign $entry name gate_name
        set sram [$block findInst $name]
        set gate [$block findInst $gate_name]
        set box [[$sram findITerm clk] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_estimate 0
        set best_distance 0
        foreach net $candidates {
            set driver [ele_driver $net]
            if {$driver eq ""} { continue }
            set arrival [ele_arrival $driver]
            if {$arrival eq ""} { continue }
            lassign [[$driver getInst] getLocation] dx dy
            set distance [ord::dbu_to_microns [expr {abs($dx - $px) + abs($dy - $py)}]]
            # 20 ps for the SRAM's buffer, 25 ps for its clock gate and
            # 0.25 ps a micron of wire at SS
            set estimate [expr {$arrival + 45 + 0.25 * $distance}]
            if {$estimate > $target - 40} { continue }
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_estimate $estimate
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "no clock net early enough for SRAM $name" }
        set macro [$sram getBBox]
        set side [expr {abs($px - [$macro xMin]) < abs($px - [$macro xMax]) ? -1 : 1}]
        set edge [expr {$side < 0 ? [$macro xMin] : [$macro xMax]}]
        set tag [string map {. _} $name]

        # a tap next to the tree net's driver, so the long wire loads the
        # tree with one input only
        set tap [odb::dbInst_create $block $tap_master "sram_clock_tap_$tag"]
        $tap setLocation {*}[[[ele_driver $best] getInst] getLocation]
        $tap setPlacementStatus PLACED
        set wire [odb::dbNet_create $block "sram_clock_wire_$tag"]
        $wire setSigType CLOCK
        [$tap findITerm A] connect $best
        [$tap findITerm Y] connect $wire

        set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$tag"]
        $buffer setLocation [expr {$edge + $side * [ord::microns_to_dbu 6]}] $py
        $buffer setPlacementStatus PLACED
        set local [odb::dbNet_create $block "sram_clock_$tag"]
        $local setSigType CLOCK
        [$buffer findITerm A] connect $wire
        [$buffer findITerm Y] connect $local
        $gate setLocation [expr {$edge + $side * [ord::microns_to_dbu 3]}] $py
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] connect $local
        puts [format "SRAM clock gate %s/CLK on %s, driver %.1f um away, estimated arrival at the SRAM %.1f ps" \
            $gate_name [$best getName] $best_distance $best_estimate]
    }
}

# Clock gates that the tree builder left late
# The tree builder estimates a gated branch coarsely and sometimes hangs a
# gate at the end of its own delay chain, so that the gate's registers come
# out later than nearly all others (run 23: eleven register file and lane
# gates, 150 registers, 30 ps past the rest). Such a gate moves up its chain to
# the net that arrives earlier by its lateness, so that the registers'
# common target is not set by them. The balancing then adds what is missing.
proc ele_gate_sinks {gate sinks} {
    set found {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} { continue }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            if {[dict exists $sinks $iterm]} {
                lappend found $iterm
                continue
            }
            set inst [$iterm getInst]
            if {$iterm ne [ele_clock_input $inst]} { continue }
            set output [ele_output $inst]
            if {$output ne ""} { lappend queue [$output getNet] }
        }
    }
    return $found
}

proc ele_hasten_gates {block clock reference} {
    set sinks [ele_sinks $clock]
    set moved 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} { continue }
        set input [$gate findITerm CLK]
        if {[$input getNet] eq "NULL"} { continue }
        set latest ""
        foreach iterm [ele_gate_sinks $gate $sinks] {
            set arrival [ele_arrival $iterm]
            if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} { set latest $arrival }
        }
        if {$latest eq "" || $latest - $reference <= 5} { continue }
        set want [expr {[ele_arrival $input] - ($latest - $reference)}]
        set net [$input getNet]
        set best ""
        while {1} {
            set driver [ele_driver $net]
            if {$driver eq ""} { break }
            set cell [$driver getInst]
            if {![string match BUF* [[$cell getMaster] getName]]} { break }
            set net [[ele_clock_input $cell] getNet]
            set above [ele_driver $net]
            if {$above eq ""} { break }
            set arrival [ele_arrival $above]
            if {$arrival eq ""} { break }
            set best $net
            if {$arrival <= $want} { break }
        }
        if {$best eq ""} {
            puts [format "Clock gate %s: registers up to %.1f ps, no earlier net above it" [$gate getName] $latest]
            continue
        }
        $input disconnect
        $input connect $best
        puts [format "Clock gate %s: registers up to %.1f ps, clock from %s (%.1f ps earlier wanted)" \
            [$gate getName] $latest [$best getName] [expr {$latest - $reference}]]
        incr moved
    }
    puts "Clock gates moved up their chains: $moved"
    return $moved
}

# Tree cells that drive no register once the gates have moved up, with the
# dummy loads that the tree builder hung on them
proc ele_remove_idle_tree_cells {block} {
    set removed 0
    while {1} {
        set idle {}
        foreach inst [$block getInsts] {
            if {![regexp {^(clkbuf|delaybuf|clock_split)_} [$inst getName]]} { continue }
            set output [ele_output $inst]
            if {$output eq "" || [$output getNet] eq "NULL"} { continue }
            set loads 0
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} { incr loads }
            }
            if {!$loads} { lappend idle $inst }
        }
        if {![llength $idle]} { break }
        foreach inst $idle {
            set net [[ele_output $inst] getNet]
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {$load ne $inst} { odb::dbInst_destroy $load }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts "Idle clock tree cells removed: $removed"
}

# Delay balancing
# Every tree cell below the clock port is a node; its need is how much later
# its latest sink may arrive before reaching the target. A node gets delay
# cells in front of its clock input for its own need less its parent's, so the
# delay sits as high in the tree as it can. What is left below the smallest
# delay cell is trimmed by the node's own threshold voltage: a step to RVT
# delays its branch by a few picoseconds, and a step to SLVT hastens a leaf
# that is later than the target. Every delay is measured again after a round.
proc ele_tree {port_name sinks} {
    set block [ord::get_db_block]
    set parent [dict create]
    set children [dict create]
    set leaf_sinks [dict create]
    set order {}
    set queue [list [list [[$block findBTerm $port_name] getNet] ""]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net driver
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            if {[dict exists $sinks $iterm]} {
                dict lappend leaf_sinks $driver $iterm
                continue
            }
            set inst [$iterm getInst]
            if {$iterm ne [ele_clock_input $inst]} { continue }
            set output [ele_output $inst]
            if {$output eq "" || [$output getNet] eq "NULL"} { continue }
            dict set parent $inst $driver
            dict lappend children $driver $inst
            lappend order $inst
            lappend queue [list [$output getNet] $inst]
        }
    }
    return [list $parent $children $leaf_sinks $order]
}

# Input to output delay of a tree cell
proc ele_cell_delay {inst} {
    set in [ele_arrival [ele_clock_input $inst]]
    set out [ele_arrival [ele_output $inst]]
    if {$in eq "" || $out eq ""} { return "" }
    return [expr {$out - $in}]
}

proc ele_swap_vt {inst from to} {
    set name [[$inst getMaster] getName]
    if {![string match "*_ASAP7_75t_$from" $name]} { return 0 }
    set master [[ord::get_db] findMaster [regsub "_$from\$" $name "_$to"]]
    if {$master eq "NULL"} { return 0 }
    $inst swapMaster $master
    return 1
}

proc ele_balance {port_name clock target rounds} {
    set block [ord::get_db_block]
    # delays at SS as measured in front of a leaf buffer, ps
    set delay_cells [dict create BUFx2_ASAP7_75t_R 36.0 BUFx2_ASAP7_75t_L 30.0 BUFx2_ASAP7_75t_SL 23.0 \
        BUFx6f_ASAP7_75t_SL 15.0]
    set finest BUFx6f_ASAP7_75t_SL
    set slower 10.0
    set faster 5.0
    set inserted_total 0
    set swapped_total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set sinks [ele_sinks $clock]
        lassign [ele_tree $port_name $sinks] parent children leaf_sinks order
        set latest [dict create]
        foreach inst [lreverse $order] {
            set worst -1e9
            if {[dict exists $leaf_sinks $inst]} {
                foreach iterm [dict get $leaf_sinks $inst] {
                    set arrival [ele_arrival $iterm]
                    if {$arrival ne "" && $arrival > $worst} { set worst $arrival }
                }
            }
            if {[dict exists $children $inst]} {
                foreach child [dict get $children $inst] {
                    set worst [expr {max($worst, [dict get $latest $child])}]
                }
            }
            dict set latest $inst $worst
        }

        set need [dict create "" 0.0]
        set inserted {}
        set swapped [dict create]
        set stale 0
        foreach inst $order {
            # a cell with no register below it gets no delay
            if {[dict get $latest $inst] < -1e8} { continue }
            set slack [expr {$target - [dict get $latest $inst]}]
            set own [expr {max(0.0, $slack)}]
            dict set need $inst $own
            set above [dict get $need [dict get $parent $inst]]
            set extra [expr {$own - $above}]

            # a leaf later than the target; nothing above it was delayed
            if {$slack < -$faster / 2} {
                if {[dict exists $leaf_sinks $inst] && ![dict exists $children $inst]} {
                    set before [ele_cell_delay $inst]
                    if {[ele_swap_vt $inst R L] || [ele_swap_vt $inst L SL]} {
                        dict set swapped $inst [list faster $before]
                        set stale 1
                    }
                }
                continue
            }

            set pin [ele_clock_input $inst]
            dict for {cell delay} $delay_cells {
                # the finest cell rounds to the nearest, the others stay below
                set enough [expr {$cell eq $finest ? 0.6 * $delay : $delay + 2}]
                while {$extra >= $enough} {
                    # insert_buffer stops on parasitics left stale by a swap
                    # earlier in the round (EST-0104)
                    if {$stale} {
                        estimate_parasitics -placement
                        set stale 0
                    }
                    lassign [$inst getLocation] x y
                    # insert_buffer appends a number to both names
                    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell \
                        -load_pins [ele_sta_pin $pin] \
                        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                        -buffer_name clock_delay_ -net_name clock_delay_net_]]
                    lappend inserted [list $buffer $cell]
                    set pin [ele_clock_input $buffer]
                    set extra [expr {$extra - $delay}]
                }
            }
            # threshold steps on leaves only: higher up, the weaker drive
            # slows every buffer below through the slew
            if {$extra >= $slower / 2 && ![dict exists $children $inst]} {
                set before [ele_cell_delay $inst]
                if {[ele_swap_vt $inst SL L] || [ele_swap_vt $inst L R]} {
                    dict set swapped $inst [list slower $before]
                    set stale 1
                }
            }
        }
        if {![llength $inserted] && ![dict size $swapped]} { break }
        incr inserted_total [llength $inserted]
        incr swapped_total [dict size $swapped]
        estimate_parasitics -placement

        # delays as measured: input to output for the cells, and the change of
        # that for the threshold steps
        set measured [dict create]
        foreach pair $inserted {
            lassign $pair buffer cell
            set in [ele_arrival [ele_clock_input $buffer]]
            set out [ele_arrival [ele_output $buffer]]
            if {$in ne "" && $out ne ""} { dict lappend measured $cell [expr {$out - $in}] }
        }
        dict for {inst entry} $swapped {
            lassign $entry kind before
            set after [ele_cell_delay $inst]
            if {$before ne "" && $after ne ""} { dict lappend measured $kind [expr {abs($after - $before)}] }
        }
        dict for {key values} $measured {
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            switch $key {
                slower { set slower $mean }
                faster { set faster $mean }
                default { dict set delay_cells $key $mean }
            }
        }
        puts [format "Clock balance %s round %d: %d delay cells, %d threshold steps, delays %s, steps %.1f and %.1f" \
            $clock $round [llength $inserted] [dict size $swapped] $delay_cells $slower $faster]
    }
    puts "Clock balance $clock: $inserted_total delay cells and $swapped_total threshold steps toward [format %.1f $target] ps"
}

# Arrival spread of a clock's sinks, and a target at the given share
proc ele_arrivals {clock} {
    set values {}
    dict for {iterm flag} [ele_sinks $clock] {
        set arrival [ele_arrival $iterm]
        if {$arrival ne ""} { lappend values $arrival }
    }
    return [lsort -real $values]
}

proc ele_report_spread {clock label} {
    set values [ele_arrivals $clock]
    set n [llength $values]
    puts [format "Clock %s %s: %d sinks, arrival %.1f to %.1f ps, 1%% %.1f, 99%% %.1f" $clock $label $n \
        [lindex $values 0] [lindex $values end] [lindex $values [expr {$n / 100}]] \
        [lindex $values [expr {$n * 99 / 100}]]]
}

# The buffer beside an SRAM, ahead of its clock gate
proc ele_sram_buffer {iterm} {
    set gate [[ele_driver [$iterm getNet]] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "SRAM [[$iterm getInst] getName] is not clocked by a clock gate"
    }
    return [[ele_driver [[ele_clock_input $gate] getNet]] getInst]
}

# SRAM branches later than the target
# An SRAM's delay cells sit on a chain of its own in front of its tap, where
# the long wire to the SRAM makes their delay hard to foresee. Cells of that
# chain are taken out again, one a round, while the SRAM is later than the
# target by more than half of the cell.
proc ele_trim_srams {clock target} {
    set block [ord::get_db_block]
    set removed 0
    foreach round {1 2 3} {
        set changed 0
        dict for {iterm flag} [ele_sinks $clock] {
            if {![[[$iterm getInst] getMaster] isBlock]} { continue }
            set late [expr {[ele_arrival $iterm] - $target}]
            # up the chain to the tap, then to the first delay cell above it
            set buffer [ele_sram_buffer $iterm]
            set cell [[ele_driver [[ele_clock_input $buffer] getNet]] getInst]
            set chain {}
            while {1} {
                set net [[ele_clock_input $cell] getNet]
                set driver [ele_driver $net]
                if {$driver eq ""} { break }
                set above [$driver getInst]
                if {![string match clock_delay_* [$above getName]] || [llength [$net getITerms]] != 2} { break }
                lappend chain $above
                set cell $above
            }
            foreach delay_cell $chain {
                set delay [ele_cell_delay $delay_cell]
                if {$delay eq "" || $late < $delay / 2} { continue }
                set input_net [[ele_clock_input $delay_cell] getNet]
                set output_net [[ele_output $delay_cell] getNet]
                foreach load [$output_net getITerms] {
                    if {$load ne [ele_output $delay_cell]} {
                        $load disconnect
                        $load connect $input_net
                    }
                }
                odb::dbInst_destroy $delay_cell
                odb::dbNet_destroy $output_net
                incr removed
                set changed 1
                break
            }
        }
        if {!$changed} { break }
        estimate_parasitics -placement
    }
    puts "SRAM branches: $removed delay cells taken out"
}

# SRAM taps that came out late
# The estimate above can miss by tens of picoseconds over a long wire. A tap
# whose SRAM arrives less than 15 ps ahead of the target moves to a tree net
# that arrives earlier by the difference, at most 80 um further from the SRAM.
proc ele_rehang_srams {clock target} {
    set block [ord::get_db_block]
    set candidates [ele_ungated_nets clk_core]
    set moved 0
    dict for {iterm flag} [ele_sinks $clock] {
        set sram [$iterm getInst]
        if {![[$sram getMaster] isBlock]} { continue }
        set short [expr {[ele_arrival $iterm] - ($target - 15)}]
        if {$short <= 0} { continue }
        set buffer [ele_sram_buffer $iterm]
        set tap [[ele_driver [[ele_clock_input $buffer] getNet]] getInst]
        set input [ele_clock_input $tap]
        set old_driver [ele_driver [$input getNet]]
        set limit [expr {[ele_arrival $old_driver] - $short}]
        lassign [$sram getLocation] px py
        lassign [[$old_driver getInst] getLocation] ox oy
        set reach [expr {abs($ox - $px) + abs($oy - $py) + [ord::microns_to_dbu 80]}]
        set best ""
        set best_distance 0
        foreach net $candidates {
            set driver [ele_driver $net]
            if {$driver eq "" || [$driver getInst] eq $tap} { continue }
            set arrival [ele_arrival $driver]
            if {$arrival eq "" || $arrival > $limit} { continue }
            lassign [[$driver getInst] getLocation] dx dy
            set distance [expr {abs($dx - $px) + abs($dy - $py)}]
            if {$distance > $reach} { continue }
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts "SRAM [$sram getName]: no earlier tree net within reach"
            continue
        }
        $input disconnect
        $input connect $best
        $tap setLocation {*}[[[ele_driver $best] getInst] getLocation]
        puts [format "SRAM %s: tap moved to %s, %.1f ps earlier wanted" [$sram getName] [$best getName] $short]
        incr moved
    }
    return $moved
}

# Dummy loads beside their drivers
# The tree builder hangs dummy loads on some leaves to even out their load,
# and places them where its model put the leaf, up to 60 um from the leaf's
# registers, where their wire slows the whole leaf.
proc ele_gather_dummy_loads {block} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match clkload* [$inst getName]]} { continue }
        set input [ele_clock_input $inst]
        if {$input eq "" || [$input getNet] eq "NULL"} { continue }
        set driver [ele_driver [$input getNet]]
        if {$driver eq ""} { continue }
        $inst setLocation {*}[[$driver getInst] getLocation]
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "Dummy loads moved beside their drivers: $moved"
}
