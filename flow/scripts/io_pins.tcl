# Pin placement by interface and edge, between the placed SRAMs

set block [ord::get_db_block]
set halo 2.0

proc macro_box {master pattern} {
    set box {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} {
            continue
        }
        set edges [lmap edge {xMin yMin xMax yMax} {ord::dbu_to_microns [[$inst getBBox] $edge]}]
        if {$box eq {}} {
            set box $edges
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                          [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
    return $box
}

lassign [macro_box fakeram_256x128 *tile_bank*] banks_left banks_bottom banks_right banks_top
lassign [macro_box fakeram_256x128 *seg_ram*] segment_left segment_bottom segment_right segment_top
lassign [macro_box fakeram7_64x256 *] pose_left pose_bottom pose_right pose_top
set die_bottom [ord::dbu_to_microns [[$block getDieArea] yMin]]
set die_centre [ord::dbu_to_microns [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]]

# tile stream, west edge below the tile banks
set_io_pin_constraint -pin_names {tile_*} -region left:$die_bottom-[expr {$banks_bottom - $halo}]

# core clock and reset, south edge centre
set_io_pin_constraint -pin_names {clk_core rst_core_n} -region bottom:[expr {$die_centre - 2}]-[expr {$die_centre + 2}]

# score stream and then the load stream, south edge east of the centre up to
# the segment buffer, the load port nearest the buffers it writes
set split [expr {$die_centre + 5 + ($segment_left - $halo - $die_centre - 5) / 3}]
set_io_pin_constraint -pin_names {score_*} -region bottom:[expr {$die_centre + 5}]-$split
set_io_pin_constraint -pin_names {load_*} -region bottom:$split-[expr {$segment_left - $halo}]

# register ring, ring clock and reset, north edge between the tile banks and the pose buffer
set_io_pin_constraint -pin_names {ring_* clk_ring rst_ring_n} -region top:[expr {$banks_right + $halo}]-[expr {$pose_left - $halo}]

# scan ports, east edge between the segment and pose buffers
set_io_pin_constraint -pin_names {scan_* test_mode} -region right:[expr {$segment_top + $halo}]-[expr {$pose_bottom - $halo}]
