# Setup slack and flop fan-out of the stall and broadcast nets, flat timing

proc fail {message} {
    puts "ERROR $message"
    exit 1
}

proc figure {key value} {
    puts "figure $key $value"
}

foreach name {FIGURES_DB FIGURES_CORNER FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set database [file normalize $::env(FIGURES_DB)]
set corner $::env(FIGURES_CORNER)
set spef [expr {[info exists ::env(FIGURES_SPEF)] ? [file normalize $::env(FIGURES_SPEF)] : ""}]
set corner_tag [dict get {slow SS fast FF} $corner]

# Name patterns, matched against instance names with the escapes removed.
# Stall copies are found by their instance path, broadcast registers by
# their own names.
set stall_pattern {^(u_stall_\w+|gen_lane\[\d+\]\.u_stall_lane)$}
set broadcast_pattern {^(u_broadcast\.(point|step)|u_regfile\.config_register\[[3-9]\]\.value_q)\[\d+\]}
if {[info exists ::env(FIGURES_STALL_PATTERN)]} {
    set stall_pattern $::env(FIGURES_STALL_PATTERN)
}
if {[info exists ::env(FIGURES_BROADCAST_PATTERN)]} {
    set broadcast_pattern $::env(FIGURES_BROADCAST_PATTERN)
}

# The SDC sources its shared part by a path relative to the repository root.
cd [file dirname [file dirname [file normalize [info script]]]]

# Libraries of one corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_$date.lib.gz
    }
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib
foreach library $libraries {
    if {![file readable $library]} {
        fail "library $library not found"
    }
    read_liberty $library
}

if {![file readable $database]} {
    fail "database $database not found"
}
read_db $database
set block [ord::get_db_block]
puts "text database $::env(FIGURES_DB)"
puts "text corner $corner ($corner_tag libraries)"

# Constraints
set clock_port [$block findBTerm clk_core]
if {$clock_port eq "NULL"} {
    fail "no clk_core port"
}
set ::clock_tree_built [expr {[llength [[$clock_port getNet] getITerms]] < 100}]
puts "text clock_tree [expr {$::clock_tree_built ? "built" : "not built"}]"
# Functional mode as sign-off reads it, scan_en and test_mode held low
unset -nocomplain ::env(ELE_SCAN_FREE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc flow/sdc/ele_func.sdc
set_propagated_clock [all_clocks]

# Functional mode holds scan_en low, so no SI pin ever captures, yet each
# SI keeps its setup check. Those shift paths are left out of these figures;
# sign-off times them in shift mode.
set scan_inputs [lmap pin [all_registers -data_pins] {expr {[get_property $pin lib_pin_name] eq "SI" ? $pin : [continue]}}]
set_false_path -to $scan_inputs
figure scan_inputs_left_out [llength $scan_inputs]

# Parasitics
if {$spef ne ""} {
    if {![file readable $spef]} {
        fail "SPEF $spef not found"
    }
    read_spef $spef
    puts "text parasitics SPEF $::env(FIGURES_SPEF)"
} else {
    estimate_parasitics -placement
    puts "text parasitics estimate_parasitics -placement"
}

# Cell kinds for the fan-out walk
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_property $cell ref_name] 1
}
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $kinds $name]} {
        continue
    }
    if {[$master isBlock]} {
        dict set kinds $name sram
    } elseif {[string match ICG* $name]} {
        dict set kinds $name gate
    } elseif {[dict exists $registers $name]} {
        dict set kinds $name register
    } else {
        dict set kinds $name logic
    }
}

proc kind_of {inst} {
    dict get $::kinds [[$inst getMaster] getName]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Flops and SRAMs clocked from a clock gate's output, through clock buffers
# and further gates
proc behind_gate {gate} {
    if {[dict exists $::gated $gate]} {
        return [dict get $::gated $gate]
    }
    set flops {}
    set srams {}
    set nets [output_nets $gate]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            switch [kind_of $inst] {
                register { dict set flops [$inst getName] 1 }
                sram { dict set srams [$inst getName] 1 }
                default { lappend nets {*}[output_nets $inst] }
            }
        }
    }
    dict set ::gated $gate [list $flops $srams]
    return [list $flops $srams]
}
set gated {}

# Fan-out cone of a net to flop D pins, SRAM inputs and clock gate enables.
# Scan inputs are not followed: SI and SE matter only in shift, and SI would
# add the next flop of the chain to every register.
proc cone {start} {
    if {[dict exists $::cones $start]} {
        return [dict get $::cones $start]
    }
    set flops {}
    set srams {}
    set nets [list $start]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            switch [kind_of $inst] {
                register {
                    if {$pin ni {CLK SE SI}} {
                        dict set flops [$inst getName] 1
                    }
                }
                sram {
                    if {$pin ne "clk"} {
                        dict set srams [$inst getName] 1
                    }
                }
                gate {
                    if {$pin eq "ENA"} {
                        lassign [behind_gate $inst] gate_flops gate_srams
                        set flops [dict merge $flops $gate_flops]
                        set srams [dict merge $srams $gate_srams]
                    }
                }
                default {
                    lappend nets {*}[output_nets $inst]
                }
            }
        }
    }
    dict set ::cones $start [list $flops $srams]
    return [list $flops $srams]
}
set cones {}

proc plain {name} {
    string map {\\ ""} $name
}

# Worst setup path through a set of nets
proc worst_path {label nets} {
    # get_nets loses the escaped brackets of names given as one list
    set sta_nets {}
    foreach net $nets {
        set found [get_nets -quiet [$net getName]]
        if {$found eq ""} {
            fail "$label: the timer has no net [$net getName]"
        }
        lappend sta_nets $found
    }
    set ends [find_timing_paths -through $sta_nets -path_delay max]
    if {![llength $ends]} {
        fail "$label: no timed path through the nets"
    }
    # A later search frees the path, so its figures are read first.
    set end [lindex $ends 0]
    set worst [list [expr {[get_property $end slack] / 1000.0}] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    report_checks -through $sta_nets -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
    return $worst
}

proc report_group {group nets} {
    lassign [worst_path $group $nets] slack start end
    set flops {}
    set srams {}
    foreach net $nets {
        lassign [cone $net] net_flops net_srams
        set flops [dict merge $flops $net_flops]
        set srams [dict merge $srams $net_srams]
    }
    figure $group.nets [llength $nets]
    figure $group.slack_ns [format %.3f $slack]
    puts "text $group.start $start"
    puts "text $group.end $end"
    figure $group.flops [dict size $flops]
    figure $group.srams [dict size $srams]
}

# One line for a part of a group: nets, flops reached by the part and by its
# busiest net, and its own worst path
proc report_part {group part nets} {
    set flops {}
    set busiest 0
    foreach net $nets {
        lassign [cone $net] net_flops
        set flops [dict merge $flops $net_flops]
        set busiest [expr {max($busiest, [dict size $net_flops])}]
    }
    lassign [worst_path $part $nets] slack start end
    puts [format "part %s %s %d %d %d %.3f %s %s" $group $part [llength $nets] [dict size $flops] $busiest $slack $start $end]
}

# Stall nets: every net that leaves an ele_stall_copy instance
puts "text stall.pattern $stall_pattern"
set copies {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set slash [string last / $name]
    if {$slash < 0} {
        continue
    }
    set prefix [string range $name 0 [expr {$slash - 1}]]
    if {![regexp $stall_pattern $prefix]} {
        continue
    }
    foreach net [output_nets $inst] {
        foreach iterm [$net getITerms] {
            set other [plain [[$iterm getInst] getName]]
            if {![string equal -length [string length $prefix/] $prefix/ $other]} {
                dict set copies $prefix $net 1
            }
        }
        if {[llength [$net getBTerms]]} {
            dict set copies $prefix $net 1
        }
    }
}
if {![dict size $copies]} {
    fail "stall: no net leaves an instance whose path matches $stall_pattern"
}
set stall_nets {}
dict for {copy nets} $copies {
    lappend stall_nets {*}[dict keys $nets]
}
figure stall.copies [dict size $copies]

# Each copy is a module instance as long as the database keeps the hierarchy.
set modules 0
foreach module [$block getModInsts] {
    if {[string match *ele_stall_copy* [[$module getMaster] getName]]} {
        incr modules
    }
}
if {$modules} {
    figure stall.modules $modules
    if {$modules != [dict size $copies]} {
        fail "stall: $modules ele_stall_copy instances in the hierarchy, [dict size $copies] matched by $stall_pattern"
    }
} else {
    puts "text stall.modules the database keeps no hierarchy"
}
report_group stall $stall_nets

# Broadcast nets: outputs of the start point, step, lens and intrinsics
# registers. Z_NEAR reaches every lane too, but is a depth limit and is left
# out.
puts "text broadcast.pattern $broadcast_pattern"
set registers {}
foreach inst [$block getInsts] {
    if {![regexp $broadcast_pattern [plain [$inst getName]] whole part]} {
        continue
    }
    if {[kind_of $inst] ne "register"} {
        continue
    }
    if {$part eq ""} {
        set part $whole
    }
    dict lappend registers $part {*}[output_nets $inst]
}
if {![dict size $registers]} {
    fail "broadcast: no register matches $broadcast_pattern"
}
set broadcast_nets [concat {*}[dict values $registers]]
report_group broadcast $broadcast_nets

# Each stall copy and each broadcast register alone
dict for {copy nets} $copies {
    report_part stall $copy [dict keys $nets]
}
set constants {3 R2_MAX 4 K1 5 K2 6 FX 7 FY 8 CX 9 CY}
foreach part [lsort [dict keys $registers]] {
    set label $part
    if {[regexp {config_register\[(\d+)\]} $part -> index] && [dict exists $constants $index]} {
        set label "$part ([dict get $constants $index])"
    }
    report_part broadcast $label [dict get $registers $part]
}
puts "done"
