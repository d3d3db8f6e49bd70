# Hold repair on the routed design with extracted parasitics, by threshold
# voltage only (sourced by route_hold.tcl)
#
# The flow repairs hold before detailed routing on estimated parasitics. In
# run 14 the tile bank 0 write data pins, fed by the tile port's registers
# through one inverter, came out 9.0 ps short of hold at FF once extracted:
# the SRAM's clock reaches it over a long wire from its tap, and the extracted
# delay of that wire exceeded the estimate by more than the 15 ps hold margin.
#
# This step extracts a copy of the routed design in a session of its own
# (OpenRCX rewrites the wires of the database that it extracts), and reads
# each mode at each corner as sign-off does. The port budgets take their
# reference register from the mean clock arrival, which depends on the
# parasitics and on the corners loaded. They are picked once, in a session
# with both corners and the extracted parasitics (route_hold_reference.tcl),
# and each mode's SDC is then read in a session with one corner and the
# parasitics already in, naming them, and written out
# (route_hold_constraints.tcl). Here the four
# written SDCs go into one scene each (run 17's database: every worst slack
# equal to sign-off's). The step then slows the data path of every hold
# endpoint under the margin by moving its cells one threshold voltage step up
# (SLVT to LVT, LVT to RVT). The platform's LEFs of the three flavours differ
# only in the implant layers, so the routing stays as it is and no new cell
# is placed. A swap is taken back if it leaves any pin of the cell with less
# setup slack than the setup floor (or than before, if that was less), or
# with a hold miss that it did not have or a larger one, in any scene. Up to
# four rounds run, until no endpoint is under the margin or no cell on their
# paths can be slowed further. The log lists every endpoint left under the
# margin.
#
# Then the clock side: the own clock cells of an SRAM whose pins stay under
# the margin, and the clock leaf buffers of registers that stay under the
# leaf margin or arrive after the insertion bound at SS, each one threshold
# voltage step faster where the scenes allow it (hasten_register_clocks).
#
# Shared state lives in ::ele_eco. The step's settings have names of their
# own, since the flow sets SETUP_SLACK_MARGIN and the like only for the
# stages that use them.

namespace eval ::ele_eco {
    variable block [ord::get_db_block]
    variable margin $::env(ELE_ECO_HOLD_MARGIN)
    variable setup_floor $::env(ELE_ECO_SETUP_FLOOR)
    variable steps {SL L L R}
    variable swaps 0
    variable hastened 0
    variable leaves_hastened 0
    variable leaf_margin $::env(ELE_ECO_LEAF_MARGIN)
    variable insertion_bound $::env(ELE_ECO_INSERTION_BOUND)
    variable reverted 0
    variable spef $::env(RESULTS_DIR)/5_2_route_eco.spef
    variable modes {func shift}
    variable corners {slow fast}
}

# The four scenes, one a mode at a corner
proc ::ele_eco::load {} {
    variable spef
    variable modes
    variable corners
    sta::clear_sta
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    foreach mode $modes {
        foreach corner $corners {
            set scene ${mode}_$corner
            set_mode $scene
            define_scene $scene -mode $scene -liberty $::env([string toupper $corner]_LIB_FILES)
            read_sdc $::env(RESULTS_DIR)/5_2_route_eco_$scene.sdc
            read_spef -corner $scene $spef
        }
    }
}

# Worst slack in ps of one scene, or of all, from a path search. The kept
# worst slack (sta::worst_slack_cmd) was not renewed after a clock buffer's
# master changed: on run 25's database it still read +5.68 ps of hold at FF
# where the paths, and a session that read everything again, gave +8.85 ps.
proc ::ele_eco::worst {min_max {scene ""}} {
    set scenes [expr {$scene eq "" ? "" : [list -scenes $scene]}]
    set worst 1e6
    foreach path_end [sta::find_timing_paths -path_delay $min_max {*}$scenes \
                          -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

proc ::ele_eco::report {label} {
    variable modes
    variable corners
    puts "ECO $label"
    foreach mode $modes {
        foreach corner $corners {
            set scene [sta::find_scene ${mode}_$corner]
            puts [format "  %s %s: worst setup %.2f ps, worst hold %.2f ps" $mode $corner \
                [worst max $scene] [worst min $scene]]
        }
    }
}

# The worst 20 endpoints of each mode, hold at FF and setup at SS, for the
# comparison with sign-off's figures. The paths come by path group, so an
# endpoint keeps its worst over the groups.
proc ::ele_eco::endpoints {label} {
    variable modes
    foreach mode $modes {
        foreach {corner check} {fast min slow max} {
            set worst [dict create]
            foreach path_end [sta::find_timing_paths -path_delay $check -scenes ${mode}_$corner \
                                  -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
                set pin [get_full_name [$path_end pin]]
                set slack [sta::time_sta_ui [$path_end slack]]
                if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
                    dict set worst $pin $slack
                }
            }
            set ranked [lsort -real -stride 2 -index 1 [dict get $worst]]
            foreach {pin slack} [lrange $ranked 0 39] {
                puts [format "ECO endpoint %s %s %s %s %.2f %s" $label $mode $corner $check $slack $pin]
            }
        }
    }
}

# Slack of a pin in ps; a pin that no path reaches reads as a large number
proc ::ele_eco::slack {pin min_max} {
    set value [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
    if {$value eq "" || $value eq "INF" || abs($value) > 1e6} { return 1e6 }
    return $value
}

proc ::ele_eco::slacks {inst} {
    set result {}
    foreach pin [get_pins -of_objects $inst] {
        if {[sta::is_clock $pin]} { continue }
        lappend result $pin [slack $pin max] [slack $pin min]
    }
    return $result
}

# The master one threshold voltage step slower, or "" if there is none
proc ::ele_eco::slower {inst} {
    variable steps
    set master [[sta::sta_to_db_inst $inst] getMaster]
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]} { return "" }
    set to [dict get [dict create SL L L R R ""] $flavour]
    if {$to eq ""} { return "" }
    set target "$stem$to"
    # the flow's dont-use list, except for a pattern that the cell itself
    # matches (scan registers stand in the netlist under SDF*)
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $target] && ![string match $pattern $name]} { return "" }
    }
    if {[[ord::get_db] findMaster $target] eq "NULL"} { return "" }
    return $target
}

# Data path cells of a hold path: from the endpoint back to the launch
# register, the register included, the clock network left out
proc ::ele_eco::path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} { continue }
        set inst [$pin instance]
        if {[sta::is_clock $pin]} {
            # the launch register's clock pin ends the data path
            if {[sta::pin_direction $pin] eq "input" && [lsearch -exact $cells $inst] < 0} {
                lappend cells $inst
            }
            break
        }
        if {[sta::pin_direction $pin] eq "output" && [lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return $cells
}

proc ::ele_eco::try_swap {inst} {
    variable margin
    variable setup_floor
    variable swaps
    set target [slower $inst]
    if {$target eq ""} { return 0 }
    set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
    set before [slacks $inst]
    replace_cell $inst $target
    foreach {pin setup hold} $before {
        set setup_now [slack $pin max]
        set hold_now [slack $pin min]
        if {$setup_now < min($setup, $setup_floor) || $hold_now < min($hold, 0.0) - 0.05} {
            replace_cell $inst $master
            variable reverted
            if {[incr reverted] <= 20} {
                puts [format "  kept %s as %s: %s setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
                    [get_full_name $inst] $master [get_full_name $pin] $setup $setup_now $hold $hold_now]
            }
            return 0
        }
    }
    incr swaps
    return 1
}

# The clock of an SRAM whose pins stay under the margin: its own tap and
# buffer (added with the clock tree) one threshold voltage step faster, which
# takes the SRAM's clock earlier. Taken back if the worst setup slack falls
# under the setup floor (or under its value before, if that was less), or
# the worst hold slack under zero (or under its value before).
proc ::ele_eco::hasten_sram_clocks {mode_name} {
    variable margin
    variable setup_floor
    variable hastened
    variable block
    set srams [dict create]
    foreach path_end [sta::find_timing_paths -path_delay min -slack_max $margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set pin [$path_end pin]
        if {[$pin is_top_level_port]} { continue }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} { dict set srams [$inst getName] 1 }
    }
    foreach sram [dict keys $srams] {
        set tag [string map {. _} $sram]
        set setup_before [worst max]
        set hold_before [worst min]
        set done {}
        foreach cell_name [list sram_clock_tap_$tag sram_clock_buffer_$tag] {
            set cell [$block findInst $cell_name]
            if {$cell eq "NULL"} { continue }
            set name [[$cell getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavour]} { continue }
            set target $stem[dict get {R L L SL} $flavour]
            if {[[ord::get_db] findMaster $target] eq "NULL"} { continue }
            replace_cell [get_cells $cell_name] $target
            lappend done $cell_name $name
        }
        if {![llength $done]} { continue }
        set setup_now [worst max]
        set hold_now [worst min]
        if {$setup_now < min($setup_before, $setup_floor) || $hold_now < min($hold_before, 0.0)} {
            foreach {cell_name name} $done { replace_cell [get_cells $cell_name] $name }
            puts [format "ECO %s: clock of %s kept (setup %.1f to %.1f ps, hold %.1f to %.1f ps)" \
                $mode_name $sram $setup_before $setup_now $hold_before $hold_now]
        } else {
            incr hastened [expr {[llength $done] / 2}]
            puts [format "ECO %s: clock of %s one step faster (setup %.1f to %.1f ps, hold %.1f to %.1f ps)" \
                $mode_name $sram $setup_before $setup_now $hold_before $hold_now]
        }
    }
}

# The clock leaves of registers that are late or short of hold, one threshold
# voltage step faster. The tree's balancing slows leaves by threshold voltage
# steps toward a target that it estimates at placement; once routed and
# extracted, the leaves of the tile port's input registers came out last
# (run 25: 350 to 354 ps at SS, against the 350 ps insertion budget) and the
# same registers were last under the hold bar at FF (+5.1 ps, tile_data
# inputs whose data path has no cell left to slow). A faster leaf takes its
# registers' clock earlier, which lowers the insertion delay and gains hold
# on paths into them. A leaf is the buffer that drives a register's clock
# pin. Candidates: the leaves of registers with a hold endpoint under the
# leaf margin, and of registers whose late clock arrival exceeds the
# insertion bound. The candidates of a round step together, since a leaf's
# input load also moves its neighbours' arrivals by a few tenths of a
# picosecond: on run 25's database each of the tile port's leaves alone left
# the worst hold where it was or lowered it by 0.2 ps, and all of them
# together took it from +5.1 to +8.9 ps. A step is taken back if the worst
# setup slack falls under the setup floor (or under its value before, if
# that was less), if the worst hold slack falls under its value before while
# under the leaf margin, or if more hold endpoints end up under the leaf
# margin; the leaves are then tried one at a time.
proc ::ele_eco::leaf_of {clock_pin} {
    set net [$clock_pin getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set driver [$iterm getInst]
        if {[regexp {^BUFx[0-9a-z]+_ASAP7_75t_(R|L)$} [[$driver getMaster] getName]]} {
            return $driver
        }
    }
    return ""
}

proc ::ele_eco::hold_under {limit} {
    return [sta::find_timing_paths -path_delay min -slack_max $limit \
                -group_path_count 100000 -endpoint_path_count 1]
}

# Steps a list of leaves {name master target ...} together; keeps them if
# the checks of hasten_register_clocks hold, else takes them back. Returns
# the number of leaves kept.
proc ::ele_eco::try_leaves {steps label} {
    variable leaf_margin
    variable setup_floor
    if {![llength $steps]} { return 0 }
    set setup_before [worst max]
    set hold_before [worst min]
    set under_before [llength [hold_under $leaf_margin]]
    foreach {name master target} $steps { replace_cell [get_cells $name] $target }
    set setup_now [worst max]
    set hold_now [worst min]
    set under_now [llength [hold_under $leaf_margin]]
    set kept [expr {$setup_now >= min($setup_before, $setup_floor) && $hold_now >= min($hold_before, $leaf_margin)
                    && $under_now <= $under_before}]
    if {!$kept} {
        foreach {name master target} $steps { replace_cell [get_cells $name] $master }
    }
    puts [format "ECO leaves %s, %d leaves %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps, endpoints under %s ps %d to %d" \
        $label [expr {[llength $steps] / 3}] [expr {$kept ? "one step faster" : "taken back"}] \
        $setup_before $setup_now $hold_before $hold_now $leaf_margin $under_before $under_now]
    return [expr {$kept ? [llength $steps] / 3 : 0}]
}

proc ::ele_eco::hasten_register_clocks {} {
    variable leaf_margin
    variable insertion_bound
    variable setup_floor
    variable leaves_hastened
    variable block
    for {set round 1} {$round <= 2} {incr round} {
        set leaves [dict create]
        foreach path_end [hold_under $leaf_margin] {
            set pin [$path_end pin]
            if {[$pin is_top_level_port]} { continue }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[[$inst getMaster] isBlock]} { continue }
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL"} { continue }
            set leaf [leaf_of $clock_pin]
            if {$leaf ne ""} {
                dict set leaves [$leaf getName] "hold [format %.1f [sta::time_sta_ui [$path_end slack]]] ps at [get_full_name $pin]"
            }
        }
        set late 0
        foreach pin [all_registers -clock_pins -clock clk_core] {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || $arrival <= $insertion_bound} { continue }
            incr late
            set leaf [leaf_of [sta::sta_to_db_pin $pin]]
            if {$leaf ne "" && ![dict exists $leaves [$leaf getName]]} {
                dict set leaves [$leaf getName] "clock [format %.1f $arrival] ps at [get_full_name $pin]"
            }
        }
        puts "ECO leaves round $round: [dict size $leaves] leaves, $late register clock pins after $insertion_bound ps"
        if {![dict size $leaves]} { break }
        # the round's leaves together first, then one at a time if together
        # they fail the checks
        set steps {}
        dict for {name reason} $leaves {
            set master [[[$block findInst $name] getMaster] getName]
            regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour
            set target $stem[dict get {R L L SL} $flavour]
            if {[[ord::get_db] findMaster $target] eq "NULL"} { continue }
            lappend steps $name $master $target
        }
        set changed [try_leaves $steps "round $round, together"]
        if {!$changed && [llength $steps] > 3} {
            foreach {name master target} $steps {
                incr changed [try_leaves [list $name $master $target] "round $round, alone"]
            }
        }
        foreach {name master target} $steps {
            set now [[[$block findInst $name] getMaster] getName]
            puts "ECO leaf round $round: $name [expr {$now eq $target ? "$master to $target" : "kept as $master"}] ([dict get $leaves $name])"
        }
        incr leaves_hastened $changed
        if {!$changed} { break }
    }
}

proc ::ele_eco::repair {mode_name} {
    variable margin
    for {set round 1} {$round <= 4} {incr round} {
        set ends [sta::find_timing_paths -path_delay min -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $ends]} { break }
        # the cells are collected before the first swap, which invalidates
        # the path ends
        set done [dict create]
        set cells {}
        foreach path_end $ends {
            foreach inst [path_cells $path_end] {
                set name [get_full_name $inst]
                if {[dict exists $done $name]} { continue }
                dict set done $name 1
                lappend cells $inst
            }
        }
        set count [llength $ends]
        set ends {}
        set changed 0
        foreach inst $cells {
            incr changed [try_swap $inst]
        }
        puts "ECO $mode_name round $round: $count hold endpoints under $margin ps, $changed cells one step slower"
        if {!$changed} { break }
    }
    set left [sta::find_timing_paths -path_delay min -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1]
    puts "ECO $mode_name: [llength $left] hold endpoints left under $margin ps"
    foreach path_end [lrange $left 0 19] {
        puts [format "  %.2f ps  %s" [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
    }
}

# Extraction of a copy, in a session of its own (route_hold_extract.tcl)
set ::ele_eco::copy $::env(RESULTS_DIR)/5_2_route_eco_copy.odb
write_db $::ele_eco::copy
set ::ele_eco::openroad openroad
if {[info exists ::env(OPENROAD_EXE)]} { set ::ele_eco::openroad $::env(OPENROAD_EXE) }
exec env ELE_ECO_DB=$::ele_eco::copy ELE_ECO_SPEF=$::ele_eco::spef \
    $::ele_eco::openroad -no_init -no_splash -exit -threads 1 \
    $::env(ELE_FLOW)/scripts/route_hold_extract.tcl \
    > $::env(RESULTS_DIR)/5_2_route_eco_extract.log 2>@1

# The port budgets' reference registers, picked once for every later session
set ::ele_eco::reference $::env(RESULTS_DIR)/5_2_port_reference.tcl
exec env ELE_ECO_DB=$::ele_eco::copy ELE_ECO_SPEF=$::ele_eco::spef ELE_PORT_REFERENCE=$::ele_eco::reference \
    $::ele_eco::openroad -no_init -no_splash -exit -threads 1 \
    $::env(ELE_FLOW)/scripts/route_hold_reference.tcl \
    > $::env(RESULTS_DIR)/5_2_port_reference.log 2>@1
puts "ECO: [join [regexp -all -inline -line {^reference .*$} [read [set ::ele_eco::log [open $::env(RESULTS_DIR)/5_2_port_reference.log]]]] {; }]"
close $::ele_eco::log

# Each mode at each corner in a session of its own, four at a time. A
# pipeline's close waits for its session and fails on its exit status.
set ::ele_eco::sessions {}
foreach ::ele_eco::m $::ele_eco::modes {
    foreach ::ele_eco::c $::ele_eco::corners {
        set ::ele_eco::scene ${::ele_eco::m}_$::ele_eco::c
        lappend ::ele_eco::sessions $::ele_eco::scene [open |[list env ELE_ECO_DB=$::ele_eco::copy \
            ELE_ECO_SPEF=$::ele_eco::spef ELE_ECO_MODE=$::ele_eco::m ELE_ECO_CORNER=$::ele_eco::c \
            ELE_PORT_REFERENCE=$::ele_eco::reference \
            ELE_ECO_SDC=$::env(RESULTS_DIR)/5_2_route_eco_$::ele_eco::scene.sdc \
            $::ele_eco::openroad -no_init -no_splash -exit -threads 1 \
            $::env(ELE_FLOW)/scripts/route_hold_constraints.tcl \
            > $::env(RESULTS_DIR)/5_2_route_eco_$::ele_eco::scene.log 2>@1] w]
    }
}
foreach {::ele_eco::scene ::ele_eco::channel} $::ele_eco::sessions {
    if {[catch {close $::ele_eco::channel} ::ele_eco::message]} {
        error "the $::ele_eco::scene constraints session failed ($::ele_eco::message), see 5_2_route_eco_$::ele_eco::scene.log"
    }
}
foreach ::ele_eco::m $::ele_eco::modes {
    foreach ::ele_eco::c $::ele_eco::corners {
        set ::ele_eco::scene ${::ele_eco::m}_$::ele_eco::c
        set ::ele_eco::log [open $::env(RESULTS_DIR)/5_2_route_eco_$::ele_eco::scene.log]
        set ::ele_eco::text [read $::ele_eco::log]
        close $::ele_eco::log
        if {![regexp -line {^worst max } $::ele_eco::text]} {
            error "the $::ele_eco::scene constraints session did not finish, see 5_2_route_eco_$::ele_eco::scene.log"
        }
        puts "ECO $::ele_eco::scene: [join [regexp -all -inline -line {^(?:reference|worst) .*$} $::ele_eco::text] {; }]"
    }
}
file delete $::ele_eco::copy

::ele_eco::load
::ele_eco::report "extracted, before the threshold voltage swaps"
::ele_eco::endpoints before
::ele_eco::repair all
::ele_eco::hasten_sram_clocks all
::ele_eco::hasten_register_clocks
::ele_eco::report "after the threshold voltage swaps"
::ele_eco::endpoints after
puts "ECO: $::ele_eco::swaps data path cells one threshold voltage step slower,\
      $::ele_eco::hastened SRAM clock cells one step faster,\
      $::ele_eco::leaves_hastened register clock leaf steps faster"
