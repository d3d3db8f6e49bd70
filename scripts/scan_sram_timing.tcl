# scan_en and SRAM pin timing of one mode at one corner, flat, with sign-off's parasitics

proc fail {message} {
    puts "ERROR $message"
    exit 1
}

proc item {name status text} {
    puts "item $name $status $text"
}

foreach name {TIMING_DB TIMING_SPEF TIMING_MODE TIMING_CORNER TIMING_WORK FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
if {$mode ni {func shift} || $corner ni {SS FF}} {
    fail "mode $mode or corner $corner unknown"
}
set check [dict get {SS max FF min} $corner]
set hold_margin 6.0

# The SDC sources its shared part by a path relative to the repository root.
cd [file dirname [file dirname [file normalize [info script]]]]

# Libraries of one corner, the sequential ones as the flow and sign-off read
# them (flow/scripts/icg_liberty.py)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_libraries {}
foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend kit_libraries $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    lappend kit_libraries $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
if {[catch {exec python3 flow/scripts/icg_liberty.py $::env(TIMING_WORK)/liberty {*}$kit_libraries} listed]} {
    fail "icg_liberty.py: $listed"
}
set libraries [split [string trim $listed]]
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib
suppress_msg 1212
foreach library $libraries {
    if {![file readable $library]} {
        fail "library $library not found"
    }
    read_liberty $library
}

foreach file [list $::env(TIMING_DB) $::env(TIMING_SPEF)] {
    if {![file readable $file]} {
        fail "$file not found"
    }
}
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)

# Constraints as sign-off reads them, the port reference from
# ELE_PORT_REFERENCE
unset -nocomplain ::env(ELE_SCAN_FREE)
set ::clock_tree_built 1
read_sdc flow/sdc/ele_$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# The constraints as they were before scan_en was timed and the SRAM checks
# derated, to see this report fail
if {[info exists ::env(TIMING_UNMENDED)] && $::env(TIMING_UNMENDED) eq "1"} {
    if {$mode eq "shift"} {
        set_case_analysis 1 [get_ports scan_en]
    }
    set_timing_derate -early -cell_check 1.0 [get_lib_cells */fakeram*]
    set_timing_derate -late -cell_check 1.0 [get_lib_cells */fakeram*]
    puts "constraints unmended"
}
puts "mode $mode, corner $corner, [dict get {max setup min hold} $check]"

# Worst path end at each of the pins, {pin path_end}
proc worst_ends {from pins check} {
    set options [list -path_delay $check -group_path_count 1000000 -endpoint_path_count 1]
    if {$from ne ""} {
        lappend options -from $from
    }
    set ends {}
    foreach path_end [sta::find_timing_paths -to $pins {*}$options] {
        if {![$path_end is_check]} continue
        dict set ends [get_full_name [$path_end pin]] $path_end
    }
    return $ends
}

proc worst_of {ends} {
    set worst ""
    dict for {pin path_end} $ends {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $pin]
        }
    }
    return $worst
}

# SRAM input pins with a setup or hold check
set sram_cells [get_cells -hier -filter "ref_name =~ fakeram*"]
if {[llength $sram_cells] != 6} {
    fail "[llength $sram_cells] SRAM macros, expected 6"
}
set sram_pins [get_pins -of_objects $sram_cells -filter "direction == input && name !~ clk*"]
set sram_ends [worst_ends "" $sram_pins $check]
if {![dict size $sram_ends]} {
    fail "no $check check at any SRAM pin"
}
puts "SRAM pins with a [dict get {max setup min hold} $check] path: [dict size $sram_ends] of [llength $sram_pins]"

# Each check's margin against its library value, derates off
set margins {}
dict for {pin path_end} $sram_ends {
    dict set margins $pin [sta::time_sta_ui [$path_end margin]]
}
set worst [worst_of $sram_ends]
set_timing_derate -early -cell_check 1.0 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.0 [get_lib_cells */fakeram*]
set ratios {}
dict for {pin path_end} [worst_ends "" [get_pins [dict keys $sram_ends]] $check] {
    set library [sta::time_sta_ui [$path_end margin]]
    if {[dict exists $margins $pin] && $library > 0} {
        lappend ratios [expr {[dict get $margins $pin] / $library}]
    }
}
set ratios [lsort -real $ratios]
set low [lindex $ratios 0]
set high [lindex $ratios end]
set derated [expr {[llength $ratios] == [dict size $sram_ends] && $low > 1.0999 && $high < 1.1001}]
item sram_check_derate [expr {$derated ? "pass" : "fail"}] \
    [format "check over library value %.4f to %.4f at %d pins, 1.1 expected" $low $high [llength $ratios]]

set slack [lindex $worst 0]
if {$check eq "max"} {
    item sram_setup [expr {$slack >= 0 ? "pass" : "fail"}] [format "%.2f ps at %s" $slack [lindex $worst 1]]
} else {
    item sram_hold [expr {$slack >= $hold_margin ? "pass" : "fail"}] \
        [format "%.2f ps at %s, %.0f ps margin" $slack [lindex $worst 1] $hold_margin]
}

# scan_en to every test enable, shift only: the scan flops' SE and the
# clock gates' SE
if {$mode eq "shift"} {
    set enables {}
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin lib_pin_name] eq "SE"} {
            lappend enables $pin
        }
    }
    foreach gate [get_cells -hier -filter "ref_name =~ ICG*"] {
        lappend enables [get_pins -of_objects $gate -filter "name == SE"]
    }
    set scan_ends [worst_ends [get_ports scan_en] $enables $check]
    set count [dict size $scan_ends]
    item scan_en_reach [expr {$count > 0 && $count == [llength $enables] ? "pass" : "fail"}] \
        "$count of [llength $enables] test enables timed from scan_en"
    if {$count} {
        lassign [worst_of $scan_ends] slack pin
        if {$check eq "max"} {
            item scan_en_setup [expr {$slack >= 0 ? "pass" : "fail"}] [format "%.2f ps at %s" $slack $pin]
        } else {
            item scan_en_hold [expr {$slack >= $hold_margin ? "pass" : "fail"}] \
                [format "%.2f ps at %s, %.0f ps margin" $slack $pin $hold_margin]
        }
    } else {
        item scan_en_[dict get {max setup min hold} $check] fail "no path from scan_en"
    }
}
puts "done"
