# SRAM placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc macros_of {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    if {[dict size $found] != $count} {
        utl::error FLW 901 "Expected $count instances of $master named $pattern, found [dict size $found]"
    }
    return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Tile banks in a row along the north edge from the west corner. Mirrored so
# that the pin edge faces east into a 10 um channel.
set channel 10.0
set x $core_left
set banks [macros_of fakeram_256x128 *tile_bank* 4]
foreach bank $banks {
    lassign [size_of $bank] width height
    place_macro -macro_name [$bank getName] -location [list $x [expr {$core_top - $height}]] -orientation MY
    set x [expr {$x + $width + $channel}]
}

# Segment buffer at the south-east corner, pin edge facing west
set segment [macros_of fakeram_256x128 *seg_ram* 1]
lassign [size_of $segment] width height
place_macro -macro_name [$segment getName] -location [list [expr {$core_right - $width}] $core_bottom] -orientation R0

# Pose buffer at the north-east corner, pin edge facing west
set pose [macros_of fakeram7_64x256 * 1]
lassign [size_of $pose] width height
place_macro -macro_name [$pose getName] -location [list [expr {$core_right - $width}] [expr {$core_top - $height}]] -orientation R0

# Soft blockages keep logic out of the channels between tile banks but let
# repair buffers in, so the bank pins stay reachable.
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
    set blockage [odb::dbBlockage_create $block \
        [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] [$core yMax]]
    $blockage setSoft
}
