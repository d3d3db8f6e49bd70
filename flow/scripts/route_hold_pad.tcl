# Hold pads on the routed design (sourced by route_hold_eco.tcl)
#
# The threshold voltage swaps cannot help an endpoint whose data path cells
# are all at RVT already. In run 39 the tile port's input registers were
# left so (tile_data[100] at +3.5 ps of hold at FF with +45 ps of setup at
# SS): their paths are the port, hold buffers and the input buffer, every one
# a BUFx2 at RVT, and a faster clock leaf took setup on other bits of the
# same leaf under the floor. An endpoint still under the leaf margin here
# gets one BUFx2 in front of it, placed beside it, of the flavour (SLVT, LVT
# or RVT) that makes the smaller of its hold excess over the leaf margin and
# its setup excess over the setup floor as large as it can be. Without a
# flavour that does better than no pad, the pad is taken out again. The
# pad's two nets have no parasitics until the design is extracted again, so
# the choice reads the pad's delay without their wire. The pads' nets and
# the endpoints' old nets are then routed again (route_pads).

namespace eval ::ele_eco {
    variable pads {}
    variable pad_flavours {SL L R}
}

# Worst hold and setup slack in ps at a pin over every scene
proc ::ele_eco::pin_slacks {pin} {
    return [list [slack $pin min] [slack $pin max]]
}

proc ::ele_eco::pad_score {hold setup} {
    variable leaf_margin
    variable setup_floor
    return [expr {min($hold - $leaf_margin, $setup - $setup_floor)}]
}

proc ::ele_eco::remove_pad {name driver_net load_pin} {
    set pad [get_cells $name]
    set pad_net [get_nets -of_objects [get_pins $name/Y]]
    disconnect_pin $pad_net $load_pin
    disconnect_pin $driver_net [get_pins $name/A]
    disconnect_pin $pad_net [get_pins $name/Y]
    delete_instance $pad
    delete_net $pad_net
    connect_pin $driver_net $load_pin
}

proc ::ele_eco::pad_hold_endpoints {} {
    variable leaf_margin
    variable pads
    variable pad_flavours
    variable block
    set pins {}
    foreach path_end [hold_under $leaf_margin] {
        set pin [$path_end pin]
        if {[$pin is_top_level_port]} { continue }
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { continue }
        if {[lsearch -exact $pins [get_full_name $pin]] < 0} { lappend pins [get_full_name $pin] }
    }
    puts "ECO pads: [llength $pins] hold endpoints under $leaf_margin ps"
    set index 0
    foreach pin_name $pins {
        set pin [get_pins $pin_name]
        lassign [pin_slacks $pin] hold setup
        set best_score [pad_score $hold $setup]
        set best ""
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] x y
        set driver_net [get_full_name [get_nets -of_objects $pin]]
        insert_buffer -buffer_cell [lindex [get_lib_cells BUFx2_ASAP7_75t_R] 0] -net $driver_net -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_hold_pad_$index -net_name eco_hold_pad_net_$index
        # the tool may add a suffix to the names given
        set pad_net [get_nets -of_objects $pin]
        set name [get_full_name [[lindex [get_pins -of_objects $pad_net -filter "direction == output"] 0] instance]]
        set readings {}
        foreach flavour $pad_flavours {
            replace_cell [get_cells $name] BUFx2_ASAP7_75t_$flavour
            lassign [pin_slacks $pin] hold_now setup_now
            set score [pad_score $hold_now $setup_now]
            lappend readings [format "%s %.1f/%.1f" $flavour $hold_now $setup_now]
            if {$score > $best_score} {
                set best_score $score
                set best $flavour
            }
        }
        if {$best eq ""} {
            remove_pad $name $driver_net $pin
            puts [format "ECO pad: none at %s (hold %.1f ps, setup %.1f ps; %s)" $pin_name $hold $setup [join $readings ", "]]
            continue
        }
        replace_cell [get_cells $name] BUFx2_ASAP7_75t_$best
        lappend pads $name $driver_net [get_full_name $pad_net]
        incr index
        puts [format "ECO pad: %s BUFx2 %s at %s (hold %.1f ps, setup %.1f ps; %s)" \
            $name $best $pin_name $hold $setup [join $readings ", "]]
    }
    return [expr {[llength $pads] / 3}]
}

# The pads legalised with every other cell held, then the pads' nets and the
# endpoints' old nets routed again with the detailed router's settings of the
# flow, on the flow's thread count
proc ::ele_eco::route_pads {} {
    variable pads
    variable block
    set names [dict create]
    foreach {pad driver net} $pads { dict set names $pad 1 }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} { continue }
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach {pad driver net} $pads {
        foreach name [list $driver $net] {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental
    set_thread_count $::env(NUM_CORES)
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_pad_drc.rpt -droute_end_iter 64 -verbose 1
    set_thread_count 1
    foreach {pad driver net} $pads {
        lassign [[$block findInst $pad] getLocation] x y
        puts [format "ECO pad %s at (%.3f, %.3f) um" $pad [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}
