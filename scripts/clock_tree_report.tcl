# Clock tree diagnosis of a database after the tree stage: where each
# register's clock arrival comes from
#
# For every clk_core register and SRAM clock pin the path back to the clock
# port is traced through the database (buffers, inverters, clock gates), and
# the late rising arrival at the slow corner is read with placement
# parasitics, or with a SPEF when CLOCK_SPEF is set. Printed:
#   - the arrival spread of ungated registers, of gated registers and of SRAMs
#   - per clock gate: its clock pin arrival, the buffer levels below it and
#     its registers' range
#   - per leaf net: driver, fan-out, wire extent, arrival range, worst slew
#   - clock buffers by master and the worst clock pin slews
#
# Run with the flow's 'run' target:
#   CLOCK_DB=<odb> [CLOCK_SPEF=<spef>] [CLOCK_CORNER=slow|fast]

proc fail {message} {
    puts "ERROR $message"
    exit 1
}

foreach name {CLOCK_DB FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set corner_tag [dict get {slow SS fast FF} $corner]
cd [file dirname [file dirname [file normalize [info script]]]]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
unset -nocomplain ::env(ELE_SCAN_FREE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
read_sdc flow/sdc/ele_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    puts "parasitics: $::env(CLOCK_SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics: estimate_parasitics -placement"
}
puts "database: $::env(CLOCK_DB), corner $corner"

proc arrival {name} {
    set value [get_property [get_pins -quiet $name] arrival_max_rise]
    if {![string is double -strict $value]} { return "" }
    return $value
}
proc pin_slew {name} {
    set value [get_property [get_pins $name] slew_max]
    if {![string is double -strict $value]} { return 0 }
    return $value
}
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set name [[$iterm getMTerm] getName]
            if {$name in {A CLK}} { return $iterm }
        }
    }
    return ""
}
proc stats {values} {
    if {![llength $values]} { return "none" }
    set sorted [lsort -real $values]
    set n [llength $sorted]
    return [format "n %5d  min %6.1f  p10 %6.1f  median %6.1f  p90 %6.1f  max %6.1f" $n \
        [lindex $sorted 0] [lindex $sorted [expr {$n / 10}]] [lindex $sorted [expr {$n / 2}]] \
        [lindex $sorted [expr {$n * 9 / 10}]] [lindex $sorted end]]
}

# Trace each sink back to the port
set ungated {}
set gated {}
set sram {}
set gate_regs [dict create]
set leaf_info [dict create]
set gate_levels [dict create]
set level_counts [dict create]
foreach pin [all_registers -clock_pins -clock clk_core] {
    set name [get_full_name $pin]
    set a [arrival $name]
    if {$a eq ""} { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { fail "no database pin for $name" }
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    set net [$iterm getNet]
    set leaf [$net getName]
    # walk up
    set levels 0
    set gate ""
    set below_gate 0
    set current $net
    while {1} {
        set driver ""
        foreach it [$current getITerms] {
            if {[$it isOutputSignal]} { set driver $it }
        }
        if {$driver eq ""} { break }
        set dinst [$driver getInst]
        set master [[$dinst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq ""} { set gate [$dinst getName]; set below_gate $levels }
        } else {
            incr levels
        }
        set input [input_iterm $dinst]
        if {$input eq ""} { break }
        set current [$input getNet]
        if {$current eq "NULL"} { break }
    }
    dict incr level_counts $levels
    if {[[$inst getMaster] isBlock]} {
        lappend sram [list $inst_name $a $levels $leaf]
    } elseif {$gate eq ""} {
        lappend ungated $a
    } else {
        lappend gated $a
        dict lappend gate_regs $gate $a
        dict set gate_levels $gate $below_gate
    }
    dict lappend leaf_info $leaf $a
}

puts "\n== clk_core arrivals at $corner (ps, late rise, derated)"
puts "ungated registers  [stats $ungated]"
puts "gated registers    [stats $gated]"
puts "all registers      [stats [concat $ungated $gated]]"
foreach s $sram {
    lassign $s n a l leaf
    puts [format "SRAM %-28s %6.1f  buffers above %d  leaf %s" $n $a $l $leaf]
}
puts "buffer levels from port to register (count of sinks):"
foreach k [lsort -integer [dict keys $level_counts]] {
    puts "  $k levels: [dict get $level_counts $k]"
}

puts "\n== clock gates: gate CLK arrival, levels below, register range"
set rows {}
dict for {gate values} $gate_regs {
    set ca [get_property [get_pins -quiet $gate/CLK] arrival_max_rise]
    lappend rows [list $gate $ca [dict get $gate_levels $gate] [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach row [lsort -real -decreasing -index 5 $rows] {
    lassign $row gate ca levels n lo hi
    puts [format "%-50s CLK %6.1f  levels %d  regs %4d  %6.1f .. %6.1f" $gate $ca $levels $n $lo $hi]
}

puts "\n== leaf nets (worst 40 by max arrival, then worst 40 by slew)"
set rows {}
dict for {leaf values} $leaf_info {
    set net [$block findNet $leaf]
    set driver ""
    set xs {}
    set ys {}
    set worst_slew 0
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} { set driver $it; continue }
        lassign [[$it getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        set s [get_property [get_pins -quiet "[[$it getInst] getName]/[[$it getMTerm] getName]"] slew_max]
        if {![string is double -strict $s]} { set s 0 }
        if {$s > $worst_slew} { set worst_slew $s }
    }
    set dname [expr {$driver eq "" ? "-" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
    set extent 0
    if {[llength $xs]} {
        set extent [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    }
    set dist 0
    if {$driver ne "" && [llength $xs]} {
        lassign [[$driver getInst] getLocation] dx dy
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set dist [ord::dbu_to_microns [expr {abs($cx - $dx) + abs($cy - $dy)}]]
    }
    lappend rows [list $leaf $dname [llength $values] $extent $dist \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst_slew]
}
foreach row [lrange [lsort -real -decreasing -index 6 $rows] 0 39] {
    lassign $row leaf dname n extent dist lo hi sl
    puts [format "%-45s %-50s fo %3d  hpwl %6.1f  drv-ctr %6.1f  arr %6.1f..%6.1f  slew %5.1f" $leaf $dname $n $extent $dist $lo $hi $sl]
}
puts "--"
foreach row [lrange [lsort -real -decreasing -index 7 $rows] 0 39] {
    lassign $row leaf dname n extent dist lo hi sl
    puts [format "%-45s %-50s fo %3d  hpwl %6.1f  drv-ctr %6.1f  arr %6.1f..%6.1f  slew %5.1f" $leaf $dname $n $extent $dist $lo $hi $sl]
}
puts "leaf nets: [llength $rows]"

puts "\n== clock buffers by master"
set masters [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} { dict incr masters [[[$it getInst] getMaster] getName] }
    }
}
dict for {m n} $masters { puts "  $m $n" }

puts "\n== hold buffers by class"
set classes [dict create]
foreach inst [$block getInsts] {
    set n [$inst getName]
    if {![string match hold* $n]} { continue }
    set out ""
    foreach it [$inst getITerms] { if {[$it isOutputSignal]} { set out [$it getNet] } }
    # follow the chain of hold buffers to the loads
    set class other
    set seen 0
    while {$out ne "" && $out ne "NULL" && $seen < 50} {
        incr seen
        set next ""
        set kinds {}
        foreach it [$out getITerms] {
            if {[$it isOutputSignal]} { continue }
            set li [$it getInst]
            if {[string match hold* [$li getName]]} {
                foreach o [$li getITerms] { if {[$o isOutputSignal]} { set next [$o getNet] } }
                continue
            }
            lappend kinds [[$it getMTerm] getName]
        }
        if {[llength $kinds]} {
            set class [expr {"SI" in $kinds ? "scan" : "functional"}]
            break
        }
        set out $next
    }
    # and back to the first driver that is not a hold buffer
    set in ""
    foreach it [$inst getITerms] { if {[$it isInputSignal]} { set in [$it getNet] } }
    set seen 0
    while {$in ne "" && $in ne "NULL" && $seen < 50} {
        incr seen
        if {[llength [$in getBTerms]]} { set class port; break }
        set up ""
        foreach it [$in getITerms] {
            if {[$it isOutputSignal] && [string match hold* [[$it getInst] getName]]} {
                foreach i [[$it getInst] getITerms] { if {[$i isInputSignal]} { set up [$i getNet] } }
            }
        }
        set in $up
    }
    dict incr classes $class
}
dict for {c n} $classes { puts "  $c $n" }
