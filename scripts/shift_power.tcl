# Estimated power in scan shift, at TT with sign-off's parasitics and port loads

proc fail {message} {
    puts "ERROR $message"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    return $path
}

foreach name {SHIFT_POWER_SIGNOFF SHIFT_POWER_DB SHIFT_POWER_OUT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set signoff [file normalize $::env(SHIFT_POWER_SIGNOFF)]
set database [need_file [file normalize $::env(SHIFT_POWER_DB)]]
set out [file normalize $::env(SHIFT_POWER_OUT)]
set session [need_file $signoff/power/power.tcl]
set spef [need_file $signoff/parasitics/TT.spef]
set ports [need_file $signoff/power/ports.sdc]
set limits [need_file [file dirname [file dirname [file normalize [info script]]]]/signoff/ele.limits.toml]
file mkdir $out

# Sign-off's allowance per macro, by cell
set stream [open $limits]
set section ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} { continue }
    if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.eE+-]+)} $line -> cell value]} {
        set allowance_of($cell) $value
    }
}
close $stream
if {![array size allowance_of]} { fail "no power.macro_mw in $limits" }

set_thread_count 2
suppress_message STA 1212

# Libraries
# The list is that of sign-off's power session. The macro views that it
# read from its own folder are read from there, the rest from the kit.
set stream [open $session]
set session_text [read $stream]
close $stream
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $session_text -> listed] || ![llength $listed]} {
    fail "no library list in $session"
}
if {![regexp {\n(set_cmd_units [^\n]*)} $session_text -> units_command]} {
    fail "no set_cmd_units in $session"
}
set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach path $listed {
    set name [file tail $path]
    if {[file tail [file dirname $path]] eq "power"} {
        read_liberty [need_file $signoff/power/$name]
    } else {
        read_liberty [need_file $kit_dir/$name]
    }
}

# Design, parasitics and port loads
read_db $database
set block [ord::get_db_block]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
eval $units_command
source $ports
puts "read $database"
puts "read $spef, $ports"

# Clocks and mode
# Random shift data changes a flop's output on half of the shift edges. The
# port loads are in the units of sign-off's session, so the period and the
# densities are converted from seconds to those units.
set shift_hz 100e6
set data_toggles_per_cycle 0.5
set time_unit [sta::time_ui_sta 1.0]
set period [format %.6g [expr {1.0 / $shift_hz / $time_unit}]]
foreach clock {clk_core clk_ring} {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_case_analysis 1 [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set clock_density [expr {2.0 * $shift_hz * $time_unit}]
set data_density [expr {$data_toggles_per_cycle * $shift_hz * $time_unit}]

proc plain {name} {
    string map {\\ {}} $name
}

proc is_register {master} {
    expr {[string match DFF* $master] || [string match SDF* $master]
          || [string match DHL* $master] || [string match DLL* $master]}
}

proc signal_terms {master direction} {
    set terms {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        if {[$mterm getIoType] eq $direction} { lappend terms $mterm }
    }
    return $terms
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Instances of the timer and of the database
foreach inst [sta::network_leaf_instances] {
    set sta_of([sta::sta_to_db_inst $inst]) $inst
}
set macros {}
set gates {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists sta_of($inst)]} { fail "[plain [$inst getName]] is not in the timer's network" }
    if {[$master isBlock]} { lappend macros $sta_of($inst) }
    if {[string match ICG* [$master getName]]} { lappend gates $sta_of($inst) }
    if {[is_register [$master getName]]} { lappend flops $sta_of($inst) }
}
puts "[llength $flops] registers, [llength $gates] clock gates, [llength $macros] macros"
if {![llength $flops] || ![llength $macros]} { fail "no registers or no macros in $database" }
set allowance_mw 0.0
foreach inst $macros {
    set cell [get_property $inst ref_name]
    if {![info exists allowance_of($cell)]} { fail "no power.macro_mw for $cell in $limits" }
    set allowance_mw [expr {$allowance_mw + $allowance_of($cell)}]
}

# Clock network
# Walk from each clock port through buffers and inverters. A clock gate
# starts a gated branch, and a register or macro clock pin ends one.
array set tree_of {}
foreach port {clk_core clk_ring} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { fail "no port $port" }
    set queue [list [list [$bterm getNet] above]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net side
        set queue [lrange $queue 1 end]
        if {[info exists seen($net)]} { continue }
        set seen($net) 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [is_register [$master getName]]} { continue }
            if {[string match ICG* [$master getName]]} {
                set next below
            } elseif {[llength [signal_terms $master INPUT]] == 1 && [llength [signal_terms $master OUTPUT]] == 1} {
                set tree_of($inst) clock_tree_$side
                set next $side
            } else {
                continue
            }
            set output [output_iterm $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $next] }
        }
    }
}
puts "clock network: [array size tree_of] tree cells"

# Classes as in the workload breakdown
proc class_of {inst} {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [plain [$inst getName]]
    if {[$master isBlock]} { return macro }
    if {[info exists ::tree_of($inst)]} { return $::tree_of($inst) }
    if {[string match ICG* $master_name]} { return clock_gate }
    if {[is_register $master_name]} { return register }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
        return tap_filler_decap
    }
    if {[regexp {^(input|output|hold|place|rebuffer|split|wire|load_slew|max_cap|max_length|fanout|gain|scan_out_buffer)\d} $name]} {
        return repair_buffer
    }
    if {[regexp {^(clkbuf|clkload|delaybuf|clock_delay|clock_split|sram_clock)} $name]} { return other }
    if {[regexp {^_\d+_$} [lindex [split $name ./] end]] || [string match TIE* $master_name]} { return combinational }
    return other
}

# Port activity
# Inputs other than the clocks and scan_in are held, low apart from the
# resets and the test controls. The timer leaves case analysis values out
# of its activity, so scan_en and test_mode are also given duty 1.
set_power_activity -input -density 0 -duty 0
set_power_activity -input_ports [get_ports {rst_core_n rst_ring_n scan_en test_mode}] -density 0 -duty 1
set_power_activity -input_ports [get_ports scan_in*] -density $data_density -duty 0.5

# Macros
# Sign-off's macro views make clk to rd_out combinational, which would carry
# the clock into the read data logic. The arcs are cut and the outputs held,
# because the chip enables are off in test mode.
set_disable_timing -from clk -to rd_out [get_lib_cells -of_objects $macros]
set_power_activity -pins [get_pins -of_objects $macros -filter "direction == output"] -density 0 -duty 0.5

# Clock gates
# The timer's gated clock follows ENA alone and ignores the test enable SE,
# so every gated clock is set to the full clock here.
if {[llength $gates]} {
    set_power_activity -pins [get_pins -of_objects $gates -filter "direction == output"] -density $clock_density -duty 0.5
}

# Scan flops
set flop_outputs [get_pins -of_objects $flops -filter "direction == output"]
set scan_outputs {}
foreach flop $flops {
    if {[llength [get_pins -of_objects $flop -filter "lib_pin_name == SI"]]} {
        lappend scan_outputs {*}[get_pins -of_objects $flop -filter "direction == output"]
    }
}
if {[llength $scan_outputs]} {
    set_power_activity -pins $scan_outputs -density $data_density -duty 0.5
}

# Check of the flop activity
# Read back after propagation. A pin that the timer computed itself, or
# clipped, does not count.
set expected [expr {$data_density / $time_unit}]
set matched 0
foreach pin $flop_outputs {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "user" && abs($density - $expected) <= 0.001 * $expected} { incr matched }
}
set share [expr {double($matched) / [llength $flop_outputs]}]
puts [format "flop outputs at %.3g transitions/s: %d of %d (%.2f%%)" $expected $matched [llength $flop_outputs] [expr {100.0 * $share}]]
if {$share < 0.99} { fail "only $matched of [llength $flop_outputs] flop outputs have the shift activity" }

# Check of the clock pins
# Every gate is open in shift, so each register clock pin must see the full clock.
set clocked 0
foreach flop $flops {
    foreach pin [get_pins -of_objects $flop -filter "is_register_clock == 1"] {
        lassign [get_property $pin activity] density
        if {abs($density - 2.0 * $shift_hz) <= 0.001 * 2.0 * $shift_hz} { incr clocked }
    }
}
puts "register clock pins at the full clock: $clocked of [llength $flops]"
if {$clocked < 0.99 * [llength $flops]} { fail "only $clocked of [llength $flops] register clock pins see the full clock" }

# Power by class
set classes {macro clock_tree_above clock_tree_below clock_gate register combinational repair_buffer tap_filler_decap other}
set scene [sta::cmd_scene]
array set class_of_inst {}
foreach inst [$block getInsts] {
    set class_of_inst($inst) [class_of $inst]
}

proc power_by_class {} {
    global classes class_of_inst sta_of scene
    foreach class $classes { set sums($class) {0 0.0 0.0 0.0 0.0} }
    foreach inst [array names class_of_inst] {
        set class $class_of_inst($inst)
        set sums($class) [lmap total $sums($class) part [list 1 {*}[sta::instance_power $sta_of($inst) $scene]] {
            expr {$total + $part}
        }]
    }
    return [array get sums]
}

set propagated [power_by_class]

# Capped logic activity
# The timer adds up the changes of every input of a gate, as if no two of
# them ever switched together, so deep logic such as the multipliers gets
# several changes per shift cycle. A second figure limits every logic output
# to one change per cycle, as a zero-delay simulation would, and so leaves
# out glitches. The real power is expected between the two.
set cycle_density [expr {$shift_hz * $time_unit}]
set logic_outputs {}
foreach inst [array names class_of_inst] {
    if {$class_of_inst($inst) in {combinational repair_buffer}} {
        lappend logic_outputs {*}[get_pins -of_objects $sta_of($inst) -filter "direction == output"]
    }
}
set capped_pins 0
for {set pass 1} {$pass <= 5} {incr pass} {
    set over {}
    foreach pin $logic_outputs {
        lassign [get_property $pin activity] density duty origin
        if {$origin ne "user" && $density > 1.001 * $shift_hz} { lappend over $pin $duty }
    }
    if {![llength $over]} { break }
    foreach {pin duty} $over {
        set_power_activity -pins $pin -density $cycle_density -duty $duty
    }
    set capped_pins [expr {$capped_pins + [llength $over] / 2}]
    puts "capping pass $pass: [expr {[llength $over] / 2}] of [llength $logic_outputs] logic outputs above one change per cycle"
}
if {[llength $over]} { fail "logic activity still above one change per cycle after [expr {$pass - 1}] passes" }
set capped [power_by_class]

# Table and summary
proc mw {watts} { format %.4f [expr {$watts * 1e3}] }

proc summary {sums allowance_mw} {
    set total 0.0
    dict for {class values} $sums { set total [expr {$total + [lindex $values 4]}] }
    set macro [lindex [dict get $sums macro] 4]
    set clock 0.0
    foreach class {clock_tree_above clock_tree_below clock_gate} {
        set clock [expr {$clock + [lindex [dict get $sums $class] 4]}]
    }
    set register [lindex [dict get $sums register] 4]
    set other [expr {$total - $macro - $clock - $register}]
    format "total_mw=%s macro_mw=%s clock_mw=%s register_mw=%s other_mw=%s total_with_allowance_mw=%.4f" \
        [mw $total] [mw $macro] [mw $clock] [mw $register] [mw $other] [expr {$total * 1e3 + $allowance_mw}]
}

set table [open $out/shift_power.tsv w]
puts $table [join {class instances internal_mw switching_mw leakage_mw total_mw capped_total_mw} \t]
set total 0.0
set capped_total 0.0
foreach class $classes {
    lassign [dict get $propagated $class] count internal switching leakage all
    set capped_all [lindex [dict get $capped $class] 4]
    puts $table [join [list $class $count [mw $internal] [mw $switching] [mw $leakage] [mw $all] [mw $capped_all]] \t]
    set total [expr {$total + $all}]
    set capped_total [expr {$capped_total + $capped_all}]
}
set allowance [format %.4f $allowance_mw]
puts $table [join [list macro_allowance [llength $macros] "" "" "" $allowance $allowance] \t]
puts $table [join [list total [array size class_of_inst] "" "" "" [mw $total] [mw $capped_total]] \t]
puts $table [join [list total_with_allowance "" "" "" "" [format %.4f [expr {$total * 1e3 + $allowance_mw}]] \
    [format %.4f [expr {$capped_total * 1e3 + $allowance_mw}]]] \t]
close $table

puts "SHIFT POWER [summary $propagated $allowance_mw]"
puts "SHIFT POWER CAPPED [summary $capped $allowance_mw] capped_pins=$capped_pins"
puts "SHIFT POWER ALLOWANCE macro_allowance_mw=$allowance macros=[llength $macros]"
puts "wrote $out/shift_power.tsv"
