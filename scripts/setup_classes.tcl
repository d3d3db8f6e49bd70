# Setup misses at one corner, by class, flat timing (functional mode unless
# CLASSES_MODE=shift)
#
# Reads one database (placed, after the tree, or routed with sign-off's
# parasitics) at the speed grade's period and lists every endpoint whose setup slack is below
# CLASSES_SLACK_MAX (ps, default 0), grouped by cause:
#   crossing     launched by one clock and captured by the other
#   input PORT   launched at an input port (tile_*, load_*, ...)
#   output       captured at an output port
#   gate UNIT    a clock gate's enable (ICG ENA), by the gate's unit
#   macro UNIT   an SRAM pin, by the macro's unit
#   data UNIT    any other register, by its unit (the lanes as one)
# Each class gives its endpoint count, worst slack, total negative slack and
# its worst path; CLASSES_PATHS=1 prints each class's worst path in full.
# ELE_CLK_CORE_PERIOD_PS times the same database at another period
# (flow/sdc/ele_grade.tcl).

proc fail {message} {
    puts "ERROR $message"
    exit 1
}

foreach name {CLASSES_DB CLASSES_CORNER FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set database [file normalize $::env(CLASSES_DB)]
set corner $::env(CLASSES_CORNER)
set slack_max [expr {[info exists ::env(CLASSES_SLACK_MAX)] ? $::env(CLASSES_SLACK_MAX) : 0}]
if {$corner ni {slow fast}} {
    fail "CLASSES_CORNER $corner is not slow or fast"
}
set mode [expr {[info exists ::env(CLASSES_MODE)] ? $::env(CLASSES_MODE) : "func"}]
if {$mode ni {func shift}} {
    fail "CLASSES_MODE $mode is not func or shift"
}

# The SDC sources its shared part by a path relative to the repository root.
cd [file dirname [file dirname [file normalize [info script]]]]

# Both corners, as the flow and the hold step pick the port budget reference
define_corners slow fast
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {each tag} {slow SS fast FF} {
    set libraries {}
    foreach vt {L R SL} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib.gz
        }
        lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib
    foreach library $libraries {
        if {![file readable $library]} {
            fail "library $library not found"
        }
        read_liberty -corner $each $library
    }
}
if {![file readable $database]} {
    fail "database $database not found"
}
read_db $database
set block [ord::get_db_block]
set clock_port [$block findBTerm clk_core]
if {$clock_port eq "NULL"} {
    fail "no clk_core port"
}
set ::clock_tree_built [expr {[llength [[$clock_port getNet] getITerms]] < 100}]

# Parasitics ahead of the constraints, since the port budgets take the
# registers' mean arrival when the SDC is read: sign-off's SS.spef and
# FF.spef from CLASSES_SPEF_DIR, or the flow's placement estimate with the
# clock wires on M5
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(CLASSES_SPEF_DIR)] && $::env(CLASSES_SPEF_DIR) ne ""} {
    foreach {each tag} {slow SS fast FF} {
        set spef [file normalize $::env(CLASSES_SPEF_DIR)/$tag.spef]
        if {![file readable $spef]} {
            fail "SPEF $spef not found"
        }
        read_spef -corner $each $spef
    }
    set parasitics "SPEF from $::env(CLASSES_SPEF_DIR)"
} else {
    source flow/sdc/ele_grade.tcl
    set_wire_rc -clock -layer M5
    create_clock -name clk_core -period $::ele_clk_core_period [get_ports clk_core]
    create_clock -name clk_ring -period 4000 [get_ports clk_ring]
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
    set parasitics "estimate_parasitics -placement, clock wires on M5"
}

# Constraints as sign-off reads them (scan_en and test_mode held by case
# analysis), with the reference from ELE_PORT_REFERENCE where it is set
unset -nocomplain ::env(ELE_SCAN_FREE)
read_sdc flow/sdc/ele_$mode.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
# Functional mode holds scan_en low, so no SI pin ever captures; sign-off
# times those paths in shift mode.
if {$mode eq "func"} {
    set scan_inputs [lmap pin [all_registers -data_pins] {expr {[get_property $pin lib_pin_name] eq "SI" ? $pin : [continue]}}]
    if {[llength $scan_inputs]} {
        set_false_path -to $scan_inputs
    }
}
puts "database $::env(CLASSES_DB)"
puts "mode $mode, corner $corner, clock tree [expr {$::clock_tree_built ? "built, propagated" : "not built, ideal"}], $parasitics"
puts "clk_core period [get_property [get_clocks clk_core] period] ps, classes below $slack_max ps"

# The unit of an instance: its first level, the lanes as one
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    set first [lindex [split $name .] 0]
    regsub {\[\d+\]$} $first {[*]} first
    return $first
}

set worst_path ""
foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    if {$worst_path eq "" || [get_property $path slack] < [get_property $worst_path slack]} {
        set worst_path $path
    }
}
if {$worst_path eq ""} {
    fail "no setup path at $corner"
}
puts [format "worst setup slack %.1f ps at %s" [get_property $worst_path slack] \
          [get_full_name [get_property $worst_path endpoint]]]

set classes {}
set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max [expr {$slack_max - 1e-6}]]
foreach path $paths {
    set slack [get_property $path slack]
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [get_property $path startpoint_clock]
    set end_name [get_full_name $end]
    set start_name [get_full_name $start]
    set end_is_port [expr {[get_property $end is_port]}]
    set start_is_port [expr {[get_property $start is_port]}]
    set start_clock_name [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock_name [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
    if {$start_clock_name ne "" && $end_clock_name ne "" && $start_clock_name ne $end_clock_name} {
        set class "crossing $start_clock_name to $end_clock_name"
    } elseif {$start_is_port} {
        regsub {\[\d+\]$} $start_name {} port
        set class "input [lindex [split $port _] 0]_*"
    } elseif {$end_is_port} {
        set class "output"
    } else {
        set cell [get_cells -of_objects $end]
        set master [get_property $cell ref_name]
        set unit [unit_of [get_full_name $cell]]
        if {[string match ICG* $master]} {
            set class "gate $unit"
        } elseif {[string match fakeram* $master]} {
            set class "macro $unit"
        } else {
            set class "data $unit"
        }
    }
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack 0.0 "$start_name -> $end_name" $end]
    }
    lassign [dict get $classes $class] count worst total example worst_end
    incr count
    set total [expr {$total + $slack}]
    if {$slack < $worst} {
        set worst $slack
        set example "$start_name -> $end_name"
        set worst_end $end
    }
    dict set classes $class [list $count $worst $total $example $worst_end]
}

set rows {}
dict for {class values} $classes {
    lappend rows [list $class {*}$values]
}
set rows [lsort -real -index 2 $rows]
set count_all 0
set total_all 0.0
puts [format "%-34s %9s %10s %11s  %s" class endpoints "worst ps" "TNS ps" "worst path"]
foreach row $rows {
    lassign $row class count worst total example worst_end
    puts [format "%-34s %9d %10.1f %11.1f  %s" $class $count $worst $total $example]
    incr count_all $count
    set total_all [expr {$total_all + $total}]
}
set worst_all [expr {[llength $rows] ? [format %.1f [lindex $rows 0 2]] : "none"}]
puts [format "%-34s %9d %10s %11.1f" all $count_all $worst_all $total_all]

if {[info exists ::env(CLASSES_PATHS)] && $::env(CLASSES_PATHS)} {
    foreach row $rows {
        puts "\nworst path of class [lindex $row 0]"
        report_checks -path_delay max -corner $corner -to [lindex $row 5] -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1
    }
}

# CLASSES_THEN: a script sourced last, on the same timing session
if {[info exists ::env(CLASSES_THEN)] && $::env(CLASSES_THEN) ne ""} {
    source $::env(CLASSES_THEN)
}
