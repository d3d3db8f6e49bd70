# Vt share, utilization and clock tree figures of a routed database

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

# Vt share
# Cells of LEF class CORE WELLTAP (TAPCELL) and CORE SPACER (FILLER, DECAP)
# carry no logic and are placed by rule, a tap every few microns of row and
# fill in every gap, so they are left out of the count.
set left_out [dict create TAPCELL 0 FILLER 0 DECAP 0]
set vt_count [dict create L 0 R 0 SL 0 other 0]
set cell_area 0.0
set tap_area 0.0
set fill_area 0.0
set macro_area 0.0
set macros 0
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
        lappend macro_masters $name
        continue
    }
    switch [$master getType] {
        CORE_WELLTAP {
            dict incr left_out TAPCELL
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        CORE_SPACER {
            dict incr left_out [expr {[string match DECAP* $name] ? "DECAP" : "FILLER"}]
            set fill_area [expr {$fill_area + $area}]
            continue
        }
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        dict incr vt_count $vt
    } else {
        dict incr vt_count other
    }
}
set cells [tcl::mathop::+ {*}[dict values $vt_count]]
if {$cells == 0} {
    fail "no standard cells in $database"
}
figure cells $cells
figure cells_lvt [dict get $vt_count L]
figure cells_rvt [dict get $vt_count R]
figure cells_slvt [dict get $vt_count SL]
figure cells_other [dict get $vt_count other]
dict for {kind count} $left_out {
    figure left_out_[string tolower $kind] $count
}
figure slvt_share [format %.2f [expr {100.0 * [dict get $vt_count SL] / $cells}]]

# Utilization
# Macros count at their footprint. Their 2 um halos hold no rows, but are not
# taken off the core, as in the flow's own area report.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
figure core_area [format %.1f $core_area]
figure macros $macros
figure macro_area [format %.1f $macro_area]
figure cell_area [format %.1f $cell_area]
figure tap_area [format %.1f $tap_area]
figure fill_area [format %.1f $fill_area]
figure utilization [format %.2f [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]]
figure utilization_with_macros [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# Constraints
# Before the tree the clock port drives hundreds of pins, after it a buffer
# or two.
set clock_port [$block findBTerm clk_core]
if {$clock_port eq "NULL"} {
    fail "no clk_core port"
}
set port_loads [llength [[$clock_port getNet] getITerms]]
set ::clock_tree_built [expr {$port_loads < 100}]
puts "text clock_tree [expr {$::clock_tree_built ? "built" : "not built"}], clk_core port drives $port_loads pins"
figure clock_tree_built $::clock_tree_built

# Functional mode as sign-off reads it, scan_en and test_mode held low
unset -nocomplain ::env(ELE_SCAN_FREE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc flow/sdc/ele_func.sdc
set_propagated_clock [all_clocks]

# The nominal session reads the same constraints without the derates, so that
# skew and the variation on top of it can be told apart.
set nominal [expr {[info exists ::env(FIGURES_NOMINAL)] && $::env(FIGURES_NOMINAL) eq "1"}]
if {$nominal} {
    unset_timing_derate
}
puts "text derates [expr {$nominal ? "none" : "as constrained"}]"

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

# Insertion delay
# Latency is the late arrival of the rising edge, with the 5% derate of the
# constraints. Register and SRAM clock pins count, clock gates do not.
foreach clock {clk_core clk_ring} {
    set latencies {}
    set register_latencies {}
    set sram_latencies {}
    set registers 0
    set srams 0
    set unclocked 0
    foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            incr unclocked
            continue
        }
        lappend latencies $arrival
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
            incr srams
            lappend sram_latencies $arrival
        } else {
            incr registers
            lappend register_latencies $arrival
        }
    }
    if {![llength $latencies]} {
        fail "$clock reaches no register clock pin"
    }
    set minimum [tcl::mathfunc::min {*}$latencies]
    set maximum [tcl::mathfunc::max {*}$latencies]
    figure $clock.sinks [llength $latencies]
    figure $clock.registers $registers
    figure $clock.srams $srams
    figure $clock.unclocked $unclocked
    figure $clock.insertion_min [format %.1f $minimum]
    figure $clock.insertion_mean [format %.1f [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
    figure $clock.insertion_max [format %.1f $maximum]
    figure $clock.spread [format %.1f [expr {$maximum - $minimum}]]
    foreach {kind values} [list register $register_latencies sram $sram_latencies] {
        if {[llength $values]} {
            figure $clock.${kind}_insertion_min [format %.1f [tcl::mathfunc::min {*}$values]]
            figure $clock.${kind}_insertion_max [format %.1f [tcl::mathfunc::max {*}$values]]
        }
    }
}

# Skew
# report_clock_skew -clocks fails in this OpenSTA on an unset variable, so its
# inner command is called with the clocks. It keeps its result for the same
# clocks even after the constraints change, and then fails on freed paths, so
# each pass asks for a different set of clocks. The total includes the clock
# uncertainty, which the stage budget holds apart from the skew.
array set options {}
set scenes [sta::parse_scenes_or_all options]

proc read_skew {pass clocks} {
    foreach check {setup hold} {
        sta::redirect_string_begin
        sta::report_clk_skew [get_clocks $clocks] $::scenes $check 0 2
        set report [sta::redirect_string_end]
        puts $report
        set clock ""
        foreach line [split $report "\n"] {
            if {[regexp {^Clock (\S+)} $line -> clock]} {
                set uncertainty ""
            } elseif {[regexp {^\s*(-?[\d.]+) clock uncertainty} $line -> value]} {
                set uncertainty $value
            } elseif {[regexp "^\\s*(-?\[\\d.\]+) $check skew" $line -> total] && $clock ne ""} {
                if {$uncertainty eq ""} {
                    fail "no clock uncertainty line for $clock in the $check skew report"
                }
                figure $clock.${check}_$pass $total
                figure $clock.${check}_${pass}_uncertainty $uncertainty
            }
        }
    }
}

# Every check of the constraints as read
read_skew report {clk_core clk_ring}

# Register to register
# Functional mode holds scan_en low, so no SI pin ever captures, yet each SI
# keeps its checks, and the chains pair flops from across the core. Clock
# gates sit early in the tree by design, and their enable checks have their
# own budget. The skew search passes disabled pins but stops at constants,
# so both pins are tied by case analysis, each enable open.
set scan_inputs [lmap pin [all_registers -data_pins] {expr {[get_property $pin lib_pin_name] eq "SI" ? $pin : [continue]}}]
set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
set_case_analysis 0 $scan_inputs
set_case_analysis 1 $enables
figure scan_inputs_left_out [llength $scan_inputs]
figure gates_left_out [llength $enables]
read_skew registers clk_core
read_skew registers clk_ring
puts "done"
