# Per-instance power of a sign-off run's workload, by class, unit and clock gate

proc fail {message} {
    puts "ERROR $message"
    exit 1
}

foreach name {BREAKDOWN_SIGNOFF BREAKDOWN_OUT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set signoff [file normalize $::env(BREAKDOWN_SIGNOFF)]
set out [file normalize $::env(BREAKDOWN_OUT)]
file mkdir $out

# The database defaults to sign-off's own copy. Another one must name every
# instance as sign-off's table does, and its figures are compared below.
set database $signoff/layout/final.odb
if {[info exists ::env(BREAKDOWN_DB)] && $::env(BREAKDOWN_DB) ne ""} {
    set database [file normalize $::env(BREAKDOWN_DB)]
}
set spef $signoff/parasitics/TT.spef
set ports $signoff/power/ports.sdc
set annotation $signoff/activity/activity.tcl
set signoff_table $signoff/power/instances.tsv
set signoff_session $signoff/power/power.tcl
set macro_libraries [lsort [glob -nocomplain $signoff/power/macro*.lib]]
foreach path [list $database $spef $ports $annotation $signoff_table $signoff_session] {
    if {![file readable $path]} { fail "cannot read $path" }
}
if {![llength $macro_libraries]} { fail "no macro*.lib in $signoff/power" }

set_thread_count 4
suppress_message STA 1212

# Libraries
# The list must be the one that sign-off's power session read. Its macro
# views have their clocked arcs made combinational, so their copies are
# read from the sign-off folder and not from the platform.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120} {
        lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_$date.lib.gz
    }
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
    lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
}
lappend libraries {*}$macro_libraries

set stream [open $signoff_session]
set session_text [read $stream]
close $stream
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $session_text -> listed]} {
    fail "no library list in $signoff_session"
}
set listed [lmap path $listed { file normalize $path }]
if {[lsort $listed] ne [lsort [lmap path $libraries { file normalize $path }]]} {
    fail "the libraries differ from those of $signoff_session:\n  ours    [lsort $libraries]\n  sign-off [lsort $listed]"
}
foreach library $libraries {
    if {![file readable $library]} { fail "cannot read $library" }
    read_liberty $library
}

# Design, parasitics, port loads and activity
read_db $database
set block [ord::get_db_block]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
namespace eval ::so {}
source $annotation
puts "read $database"
puts "read $spef, $ports, $annotation"

proc plain {name} {
    string map {\\ {}} $name
}

proc unit_of {name} {
    if {[regexp {^([^./]+)[./]} $name -> prefix]} { return $prefix }
    return flat
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [plain [[$iterm getInst] getName]] }
    }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    return ""
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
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

# Clock network
# Walk from each clock port through buffers and inverters. A clock gate
# starts a gated branch, and a register or macro clock pin ends one.
array set tree_of {}
array set gate_of {}
array set clock_of {}
array set leaf_of {}
set gates {}
set tree_cells {}
set other_loads {}
foreach port {clk_core clk_ring} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { fail "no port $port" }
    set queue [list [list [$bterm getNet] ""]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net gate
        set queue [lrange $queue 1 end]
        if {[info exists seen($net)]} { continue }
        set seen($net) 1
        set leaf [list [plain [$net getName]] [driver_name $net] [load_count $net]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set master_name [$master getName]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock] || ([is_register $master_name] && $pin eq "CLK")} {
                set gate_of($inst) $gate
                set clock_of($inst) $port
                set leaf_of($inst) $leaf
            } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
                set gate_of($inst) $gate
                set clock_of($inst) $port
                set leaf_of($inst) $leaf
                lappend gates $inst
                set gated [[output_iterm $inst] getNet]
                if {$gated ne "NULL"} { lappend queue [list $gated $inst] }
            } elseif {[llength [signal_terms $master INPUT]] == 1 && [llength [signal_terms $master OUTPUT]] == 1} {
                set tree_of($inst) [expr {$gate eq "" ? "clock_tree_above" : "clock_tree_below"}]
                set gate_of($inst) $gate
                set clock_of($inst) $port
                set leaf_of($inst) $leaf
                lappend tree_cells $inst
                set output [output_iterm $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $gate] }
            } else {
                lappend other_loads "[plain [$inst getName]]/$pin"
            }
        }
    }
}
puts "clock network: [llength $tree_cells] tree cells, [llength $gates] gates, [expr {[array size leaf_of] - [llength $tree_cells] - [llength $gates]}] register and macro clock pins"
if {[llength $other_loads]} {
    puts "clock pins of other cells, counted as their own class: [llength $other_loads], first [lrange $other_loads 0 4]"
}

# Macro clock pin energy
# Energy unit is the capacitance unit times the voltage unit squared. Only
# tables that do not depend on slew are taken.
proc block_at {text start} {
    set depth 0
    set length [string length $text]
    for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
        set char [string index $text $index]
        if {$char eq "\{"} { incr depth }
        if {$char eq "\}" && [incr depth -1] == 0} { return [string range $text $start $index] }
    }
    return ""
}

array set clock_energy {}
array set clock_pin {}
foreach library $macro_libraries {
    set stream [open $library]
    set text [read $stream]
    close $stream
    if {![regexp {\ycell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]} { fail "no cell in $library" }
    if {![regexp {capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)} $text -> cap_value cap_unit]} {
        fail "no capacitive_load_unit in $library"
    }
    if {![regexp {voltage_unit\s*:\s*"?([\d.]+)(m?V)"?} $text -> volt_value volt_unit]} { fail "no voltage_unit in $library" }
    set cap_scale [dict get {ff 1e-15 pf 1e-12} [string tolower $cap_unit]]
    set volt_scale [expr {$volt_value * ($volt_unit eq "mV" ? 1e-3 : 1.0)}]
    set joules [expr {$cap_value * $cap_scale * $volt_scale * $volt_scale}]
    foreach match [regexp -all -inline -indices {\ypin\s*\(\s*"?\w+"?\s*\)\s*\{} $text] {
        set body [block_at $text [lindex $match 0]]
        if {![regexp {clock\s*:\s*true} $body]} { continue }
        regexp {pin\s*\(\s*"?(\w+)"?} $body -> pin
        set energies {}
        foreach table {rise_power fall_power} {
            if {![regexp "$table\[^\{\]*\{\[^\}\]*values\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> values]} {
                fail "no $table on clock pin $pin of $cell in $library"
            }
            set values [split [string map {" " ""} $values] ,]
            if {[tcl::mathfunc::max {*}$values] > 1.01 * [tcl::mathfunc::min {*}$values]} {
                fail "the $table of $cell/$pin depends on slew, which this estimate does not read"
            }
            lappend energies [lindex $values 0]
        }
        set clock_energy($cell) [expr {([lindex $energies 0] + [lindex $energies 1]) / 2.0 * $joules}]
        set clock_pin($cell) $pin
        puts "read $library: $cell/$pin [format %.4g $clock_energy($cell)] J per edge"
    }
    if {![info exists clock_energy($cell)]} { fail "no clock pin with internal power in $library" }
}

# Instances of the timer and of the database
foreach inst [sta::network_leaf_instances] {
    set sta_of([sta::sta_to_db_inst $inst]) $inst
}

# The annotation's own figures are taken, since the timer prints a static
# probability to three places only.
proc pin_activity_of {pin} {
    lassign [get_property $pin activity] rate duty origin
    if {$origin ne "user"} { fail "[get_full_name $pin] has no annotated activity ($origin)" }
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} { fail "no activity for $key in the annotation" }
    return $::so::activity($key)
}

proc activity {inst pin_name} {
    foreach pin [get_pins -of_objects $::sta_of($inst)] {
        if {[string match */$pin_name [get_full_name $pin]]} { return [pin_activity_of $pin] }
    }
    fail "no pin $pin_name on [plain [$inst getName]]"
}

# Power as sign-off computes it
set scene [sta::cmd_scene]
array set power_of {}
foreach inst [$block getInsts] {
    if {![info exists sta_of($inst)]} { fail "[plain [$inst getName]] is not in the timer's network" }
    set power_of($inst) [sta::instance_power $sta_of($inst) $scene]
}
puts "power of [array size power_of] instances"

# Sign-off's own table
set stream [open $signoff_table]
gets $stream header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} { fail "unexpected header in $signoff_table" }
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} { fail "cannot read line '$line' of $signoff_table" }
    set signoff_w([lindex $fields 0]) [lindex $fields 5]
}
close $stream

# Classes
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

# Macros
array set clock_w {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { continue }
    set cell [$master getName]
    if {![info exists clock_energy($cell)]} { fail "no clock pin energy for macro $cell" }
    lassign [activity $inst $clock_pin($cell)] rate
    set clock_w($inst) [expr {$clock_energy($cell) * $rate}]
    set macro_activity($inst) [list $rate {*}[activity $inst ce_in]]
    lappend macros $inst
}

# Register and clock gate clock power
# A second computation with every data pin's toggle rate set to zero (static
# probabilities kept) leaves only the internal power of the clock pin. Only
# these cells are computed again, since no other cell's power depends on
# their pins' annotated activity. Every activity is read before the first
# one is set, because each read after a change propagates the whole design's
# activity again.
array set pins_of {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_register $master_name] && ![string match ICG* $master_name]} { continue }
    foreach pin [get_pins -of_objects $sta_of($inst)] {
        if {[$pin is_pwr_gnd]} { continue }
        lassign [pin_activity_of $pin] rate duty
        lappend pins_of($inst) [list [lindex [split [get_full_name $pin] /] end] $rate $duty $pin]
    }
}
foreach inst [array names pins_of] {
    foreach entry $pins_of($inst) {
        lassign $entry pin_name rate duty pin
        if {$pin_name ne "CLK"} { sta::set_power_pin_activity $pin 0 $duty }
    }
}
foreach inst [array names pins_of] {
    set clock_w($inst) [lindex [sta::instance_power $sta_of($inst) $scene] 0]
}
puts "clock pin power of [array size pins_of] registers and gates"

proc pin_activity {inst pin_name} {
    foreach entry $::pins_of($inst) {
        if {[lindex $entry 0] eq $pin_name} { return [lrange $entry 1 2] }
    }
    fail "no pin $pin_name on [plain [$inst getName]]"
}

# Instances
set table [open $out/instances.tsv w]
puts $table [join {instance cell class unit gate internal_w switching_w leakage_w total_w clock_w signoff_w} \t]
set compared 0
set off 0
set worst 0.0
set worst_name ""
set session_sum 0.0
set signoff_sum 0.0
set class_count [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set class [class_of $inst]
    dict incr class_count $class
    set gate ""
    if {[info exists gate_of($inst)] && $gate_of($inst) ne ""} { set gate [plain [$gate_of($inst) getName]] }
    set unit [expr {$class eq "clock_tree_below" ? [unit_of $gate] : [unit_of $name]}]
    lassign $power_of($inst) internal switching leakage total
    if {![info exists signoff_w($name)]} { fail "$name is not in $signoff_table" }
    set reference $signoff_w($name)
    set session_sum [expr {$session_sum + $total}]
    set signoff_sum [expr {$signoff_sum + $reference}]
    incr compared
    set difference [expr {abs($total - $reference)}]
    if {$difference > 0.01 * abs($reference) && $difference > 1e-12} { incr off }
    if {$difference > $worst} {
        set worst $difference
        set worst_name $name
    }
    set clock [expr {[info exists clock_w($inst)] ? $clock_w($inst) : ""}]
    puts $table [join [list $name [[$inst getMaster] getName] $class $unit $gate $internal $switching $leakage $total $clock $reference] \t]
}
close $table
if {$compared != [array size signoff_w]} {
    fail "$signoff_table has [array size signoff_w] instances and the database $compared"
}

# Registers
set table [open $out/registers.tsv w]
puts $table [join {register unit gate clock leaf_net leaf_driver leaf_loads clock_rate q_rate q_probability d_rate} \t]
set unclocked 0
foreach inst [$block getInsts] {
    if {![is_register [[$inst getMaster] getName]]} { continue }
    if {![info exists leaf_of($inst)]} {
        incr unclocked
        continue
    }
    set name [plain [$inst getName]]
    set gate [expr {$gate_of($inst) eq "" ? "" : [plain [$gate_of($inst) getName]]}]
    lassign [pin_activity $inst CLK] clock_rate
    set output [expr {[lsearch -index 0 $pins_of($inst) QN] >= 0 ? "QN" : "Q"}]
    lassign [pin_activity $inst $output] q_rate q_probability
    lassign [pin_activity $inst D] d_rate
    puts $table [join [list $name [unit_of $name] $gate $clock_of($inst) {*}$leaf_of($inst) $clock_rate $q_rate $q_probability $d_rate] \t]
}
close $table

# Clock tree cells
set table [open $out/tree.tsv w]
puts $table [join {instance class gate clock leaf_net leaf_driver leaf_loads} \t]
foreach inst $tree_cells {
    set gate [expr {$gate_of($inst) eq "" ? "" : [plain [$gate_of($inst) getName]]}]
    puts $table [join [list [plain [$inst getName]] $tree_of($inst) $gate $clock_of($inst) {*}$leaf_of($inst)] \t]
}
close $table

# Clock gates
set table [open $out/gates.tsv w]
puts $table [join {gate unit parent_gate clock leaf_net leaf_driver leaf_loads enable_probability enable_rate clock_rate gated_rate} \t]
foreach inst $gates {
    set name [plain [$inst getName]]
    set parent [expr {$gate_of($inst) eq "" ? "" : [plain [$gate_of($inst) getName]]}]
    lassign [pin_activity $inst ENA] enable_rate enable_probability
    lassign [pin_activity $inst CLK] clock_rate
    lassign [pin_activity $inst GCLK] gated_rate
    puts $table [join [list $name [unit_of $name] $parent $clock_of($inst) {*}$leaf_of($inst) $enable_probability $enable_rate $clock_rate $gated_rate] \t]
}
close $table

# Macros
set table [open $out/macros.tsv w]
puts $table [join {macro cell unit gate clock leaf_net leaf_driver leaf_loads clock_rate enable_probability enable_rate clock_energy_j} \t]
foreach inst $macros {
    set name [plain [$inst getName]]
    set cell [[$inst getMaster] getName]
    if {![info exists leaf_of($inst)]} { fail "macro $name is on no clock net" }
    set gate [expr {$gate_of($inst) eq "" ? "" : [plain [$gate_of($inst) getName]]}]
    lassign $macro_activity($inst) clock_rate enable_rate enable_probability
    puts $table [join [list $name $cell [unit_of $name] $gate $clock_of($inst) {*}$leaf_of($inst) $clock_rate $enable_probability $enable_rate $clock_energy($cell)] \t]
}
close $table

# Session figures
set table [open $out/session.tsv w]
puts $table "key\tvalue"
puts $table "signoff_folder\t$signoff"
puts $table "instances\t$compared"
puts $table "session_sum_w\t$session_sum"
puts $table "signoff_sum_w\t$signoff_sum"
puts $table "instances_off_by_1pct\t$off"
puts $table "worst_difference_w\t$worst"
puts $table "worst_instance\t$worst_name"
puts $table "totals_from\t[expr {abs($session_sum - $signoff_sum) <= 0.01 * $signoff_sum && $off == 0 ? "session" : "signoff"}]"
puts $table "registers_unclocked\t$unclocked"
puts $table "other_clock_loads\t[llength $other_loads]"
dict for {class count} $class_count { puts $table "count_$class\t$count" }
close $table

puts [format "session %.4f mW, sign-off table %.4f mW, %d of %d instances off by more than 1%%, largest difference %.3g W%s" \
    [expr {$session_sum * 1e3}] [expr {$signoff_sum * 1e3}] $off $compared $worst \
    [expr {$worst_name eq "" ? "" : " ($worst_name)"}]]
puts "wrote $out/instances.tsv registers.tsv gates.tsv macros.tsv tree.tsv session.tsv"
