# Abstract of the final database, and the layout facts that complete it

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set work $::env(VIEWS_OUT)/work

write_abstract_lef $work/ele_raw.lef

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

set facts [open $work/layout.txt w]
puts $facts "die [microns [$block getDieArea]]"

# Signal pins as placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $facts "pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] [microns $box]"
        }
    }
}

# Supply straps on M8 and M9
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in {M8 M9}} {
                puts $facts "strap [$net getName] $layer [microns $box]"
            }
        }
    }
}

# Signal wiring by layer, so that the check can hold the routing to M1 to M7
set wiring [dict create]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                dict incr wiring [[$shape getTechLayer] getName]
            }
        }
    }
}
dict for {layer shapes} $wiring {
    puts $facts "wiring $layer $shapes"
}
close $facts
