# Hold pads after the repair at global routing (sourced by grt_post.tcl)
#
# The repair stops at an endpoint whose next hold buffer would take its
# setup under the margin, and the post-route hold step can only slow cells by
# a threshold voltage step. A tile port input register's path is the port,
# hold buffers and the input buffer, every one a BUFx2 at RVT already, so
# there nothing is left to slow: in run 39 tile_data[100] ended at +3.5 ps of
# hold at FF with +45 ps of setup at SS, and a faster clock leaf took setup
# on other bits of the same leaf under the floor. So a register input still
# under the pad margin here gets a BUFx2 in front of it, placed beside it.
# The pads are legalised and routed first, since their nets' wire decides
# their delay: chosen on the pad's cell alone, the first trial's pads came
# out 6 to 9 ps slower at FF and 12 to 19 ps slower at SS once routed. Each
# pad then takes the flavour (SLVT, LVT or RVT, one footprint) that makes the
# smaller of its endpoint's hold excess over the pad margin and setup excess
# over the setup margin as large as it can be, and a pad that no flavour
# makes better than none is taken out again.

namespace eval ::ele_pad {
    variable flavours {SL L R}
    variable pads {}
}

# Worst hold and setup slack in ps at a pin over the corners
proc ::ele_pad::slacks {pin} {
    set result {}
    foreach property {slack_min slack_max} {
        set value [get_property $pin $property]
        if {$value eq "" || $value eq "INF" || abs($value) > 1e6} { set value 1e6 }
        lappend result $value
    }
    return $result
}

proc ::ele_pad::score {hold setup margin floor} {
    return [expr {min($hold - $margin, $setup - $floor)}]
}

proc ::ele_pad::remove {name load_pin} {
    set driver_net [get_nets -of_objects [get_pins $name/A]]
    set pad_net [get_nets -of_objects [get_pins $name/Y]]
    disconnect_pin $pad_net $load_pin
    disconnect_pin $driver_net [get_pins $name/A]
    disconnect_pin $pad_net [get_pins $name/Y]
    delete_instance [get_cells $name]
    delete_net $pad_net
    connect_pin $driver_net $load_pin
}

# Candidates: register inputs under the margin, each with its slacks before
# any pad
proc ::ele_pad::candidates {margin} {
    set pins {}
    foreach path_end [sta::find_timing_paths -path_delay min -slack_max $margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set pin [$path_end pin]
        if {[$pin is_top_level_port]} { continue }
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { continue }
        set name [get_full_name $pin]
        if {![dict exists $pins $name]} { dict set pins $name [slacks $pin] }
    }
    return $pins
}

# An RVT pad beside each candidate; returns {pad pin hold setup ...}
proc ::ele_pad::insert {pins} {
    set placed {}
    set index 0
    dict for {pin_name before} $pins {
        set pin [get_pins $pin_name]
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        set driver_net [get_full_name [get_nets -of_objects $pin]]
        insert_buffer -buffer_cell [lindex [get_lib_cells BUFx2_ASAP7_75t_R] 0] -net $driver_net \
            -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name hold_pad_$index -net_name hold_pad_net_$index
        incr index
        # the tool may add a suffix to the names given
        set pad_net [get_nets -of_objects $pin]
        set name [get_full_name [[lindex [get_pins -of_objects $pad_net -filter "direction == output"] 0] instance]]
        lappend placed $name $pin_name {*}$before
    }
    return $placed
}

# Each routed pad's flavour by the score; returns the pads that no flavour
# makes better than no pad. A swapped cell's nets lose their parasitics
# until they are estimated again, so every pad takes one flavour at a time
# and the parasitics are estimated before the slacks are read.
proc ::ele_pad::choose {placed margin floor} {
    variable flavours
    variable pads
    set readings [dict create]
    foreach flavour $flavours {
        foreach {name pin_name hold setup} $placed {
            replace_cell [get_cells $name] BUFx2_ASAP7_75t_$flavour
        }
        estimate_parasitics -global_routing
        foreach {name pin_name hold setup} $placed {
            dict lappend readings $name $flavour {*}[slacks [get_pins $pin_name]]
        }
    }
    set useless {}
    foreach {name pin_name hold setup} $placed {
        set best_score [score $hold $setup $margin $floor]
        set best ""
        set text {}
        foreach {flavour hold_now setup_now} [dict get $readings $name] {
            lappend text [format "%s %.1f/%.1f" $flavour $hold_now $setup_now]
            set now [score $hold_now $setup_now $margin $floor]
            if {$now > $best_score} {
                set best_score $now
                set best $flavour
            }
        }
        if {$best eq ""} {
            lappend useless $name $pin_name
            puts [format "Hold pad: none at %s (hold %.1f ps, setup %.1f ps without; %s)" \
                $pin_name $hold $setup [join $text ", "]]
            continue
        }
        replace_cell [get_cells $name] BUFx2_ASAP7_75t_$best
        lappend pads $name $pin_name
        puts [format "Hold pad: %s BUFx2 %s at %s (hold %.1f ps, setup %.1f ps without; %s)" \
            $name $best $pin_name $hold $setup [join $text ", "]]
    }
    estimate_parasitics -global_routing
    return $useless
}

proc ::ele_pad::report {} {
    variable pads
    foreach {name pin_name} $pads {
        lassign [slacks [get_pins $pin_name]] hold setup
        lassign [[[ord::get_db_block] findInst $name] getLocation] x y
        puts [format "Hold pad %s at (%.2f, %.2f) um: %s hold %.1f ps, setup %.1f ps" $name \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pin_name $hold $setup]
    }
}
