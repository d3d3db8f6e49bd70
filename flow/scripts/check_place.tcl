# Placement gate: constraints, macros and supplies of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set failures {}

proc fail {message} {
    upvar #0 failures failures
    lappend failures $message
    puts "FAIL $message"
}

# Constraints of each mode, read afresh as sign-off reads them. Scan controls
# are left free only in the flow's own reading.
unset -nocomplain ::env(ELE_SCAN_FREE)
set untimed {}
foreach mode {func shift} {
    sta::clear_sta
    utl::teeStringBegin
    read_sdc flow/sdc/ele_$mode.sdc
    set log [utl::teeStringEnd]
    foreach line [split $log "\n"] {
        if {[regexp {\[(WARNING|ERROR) STA-\d+\].*not found} $line]} {
            fail "$mode: constraint names nothing: $line"
        }
    }

    # Shift leaves the D pins untimed and func the SI pins, and a bound
    # from an asynchronous input shows as unconstrained too. An endpoint
    # fails only if no mode times a path to it.
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set report [sta::redirect_string_end]
    set endpoints {}
    set section ""
    foreach line [split $report "\n"] {
        if {[regexp {^Warning: (.*)} $line -> section] && ![string match "*unconstrained endpoints*" $section]} {
            fail "$mode: $section"
        } elseif {[regexp {^\s+(\S+)$} $line -> name] && [string match "*unconstrained endpoints*" $section]} {
            lappend endpoints $name
        }
    }
    if {$mode ne "func"} {
        set endpoints [lmap name $endpoints {expr {$name in $untimed ? $name : [continue]}}]
    }
    set untimed {}
    foreach name $endpoints {
        set endpoint [get_pins -quiet $name]
        if {$endpoint eq ""} {
            set endpoint [get_ports $name]
        }
        if {![llength [find_timing_paths -to $endpoint -path_delay max]]} {
            lappend untimed $name
        }
    }
    if {$mode eq "func"} {
        estimate_parasitics -placement
        puts [format "Placed timing, func: setup WNS %.1f ps, TNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast corner" \
            [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
    }
}
if {[llength $untimed]} {
    fail "[llength $untimed] endpoints are timed in no mode: [lrange $untimed 0 9]"
}

# Stall copies kept as instances through synthesis, one for each in the RTL
proc stall_copies {commands} {
    set log [exec $::env(YOSYS_EXE) -p "$commands; select -count t:*ele_stall_copy*" 2>@1]
    if {![regexp {(\d+) objects} $log -> count]} {
        error "no count of ele_stall_copy instances in: $log"
    }
    return $count
}
set results $::env(RESULTS_DIR)
set in_rtl [stall_copies "read_rtlil $results/1_1_yosys_canonicalize.rtlil; hierarchy -top ele; flatten"]
set in_netlist [stall_copies "read_verilog $results/1_2_yosys.v"]
puts "Stall copies: $in_rtl in the RTL, $in_netlist in the netlist"
if {$in_rtl == 0 || $in_netlist != $in_rtl} {
    fail "the netlist keeps $in_netlist of the $in_rtl ele_stall_copy instances"
}

# Macros inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != 6} {
    fail "expected 6 SRAM macros, found [llength $macros]"
}

# Legal standard cell placement
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# Supplies: every supply pin on a net of its kind, each net a connected grid
set loose {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        set net [$term getNet]
        if {$type in {POWER GROUND} && ($net eq "NULL" || [$net getSigType] ne $type)} {
            lappend loose [$inst getName]/[[$term getMTerm] getName]
        }
    }
}
if {[llength $loose]} {
    fail "[llength $loose] supply pins are on no net of their kind: [lrange $loose 0 5]"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {[llength $failures]} {
    puts "Placement gate: [llength $failures] failures"
    exit 1
}
puts "Placement gate: passed"
