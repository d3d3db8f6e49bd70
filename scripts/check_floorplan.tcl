# Floorplan and scan targets on the floorplan and the placed design

set results $::env(RESULTS_DIR)
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN_ODB)] ? $::env(CHECK_FLOORPLAN_ODB) : "$results/2_floorplan.odb"}]
set placed_file [expr {[info exists ::env(CHECK_PLACED_ODB)] ? $::env(CHECK_PLACED_ODB) : "$results/3_place.odb"}]
set failures 0

proc check {ok message} {
    upvar #0 failures failures
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc microns {block value} {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc area {block box} {
    expr {[microns $block [expr {[$box xMax] - [$box xMin]}]] * [microns $block [expr {[$box yMax] - [$box yMin]}]]}
}

proc macros {block} {
    lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}
}

# Utilization at the floorplan, after the scan swap and the taps
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$block getInsts] {
    set used [expr {$used + [area $block [$inst getBBox]]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / [area $block $core]}]
check [expr {abs($utilization - 54.0) <= 1.0}] [format "utilization at the floorplan %.2f%% (54 +-1)" $utilization]
set aspect [expr {double([$core dx]) / [$core dy]}]
check [expr {abs($aspect - 1.5) <= 0.015}] [format "core outline %.1f x %.1f um, %.3f wide (3:2 +-1%%)" \
    [microns $block [$core dx]] [microns $block [$core dy]] $aspect]

# Everything else on the placed design
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $placed_file
set block [[$placed_db getChip] getBlock]
set core [$block getCoreArea]
set die [$block getDieArea]

# Each port on the edge of its interface
set edges {
    tile_* west clk_core south rst_core_n south load_* south score_* south
    ring_* north clk_ring north rst_ring_n north scan_* east test_mode east
}
set wrong {}
set ports 0
foreach term [$block getBTerms] {
    set name [$term getName]
    set side ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    set box [$term getBBox]
    set at [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    if {$side eq "" || ![dict get $at $side]} {
        lappend wrong "$name ($side)"
    }
}
check [expr {![llength $wrong]}] "$ports signal ports each on their edge [lrange $wrong 0 4]"

# Signal pins and routing layers within M2 to M7
set layers {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            dict set layers [[$box getTechLayer] getName] 1
        }
    }
}
set allowed {M2 M3 M4 M5 M6 M7}
check [expr {[llength [lmap layer [dict keys $layers] {expr {$layer in $allowed ? [continue] : $layer}}]] == 0}] \
    "signal pins on [lsort [dict keys $layers]] (M2 to M7)"
check [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
    "signal routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (M2 to M7)"

# Macros flush with the core, pin edge facing the logic, halo kept clear
set tolerance [expr {[$block getDbUnitsPerMicron] / 10}]
set halo [expr {2 * [$block getDbUnitsPerMicron]}]
foreach macro [macros $block] {
    set name [$macro getName]
    set box [$macro getBBox]
    set flush {}
    foreach {edge distance} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                                  south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
        if {abs($distance) <= $tolerance} {
            lappend flush $edge
        }
    }
    if {[string match *tile_bank* $name]} {
        set corner {north}
    } elseif {[string match *seg_ram* $name]} {
        set corner {south east}
    } else {
        set corner {north east}
    }
    set missing [lmap edge $corner {expr {$edge in $flush ? [continue] : $edge}}]
    check [expr {![llength $missing]}] "$name flush with the core on $flush ($corner)"

    set pin_x 0.0
    set pins 0
    foreach term [$macro getITerms] {
        if {[[$term getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_x [expr {$pin_x + ([[$term getBBox] xMin] + [[$term getBBox] xMax]) / 2.0}]
        incr pins
    }
    set facing [expr {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
    set wanted [expr {[string match *tile_bank* $name] ? "east" : "west"}]
    check [expr {$facing eq $wanted && $facing ni $flush}] "$name [$macro getOrient], pins face $facing ($wanted, away from the core edge)"

    set crowded 0
    foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {$inst ne $macro && ![[$inst getMaster] isBlock]
            && [$other xMax] > [$box xMin] - $halo && [$other xMin] < [$box xMax] + $halo
            && [$other yMax] > [$box yMin] - $halo && [$other yMin] < [$box yMax] + $halo} {
            incr crowded
        }
    }
    check [expr {$crowded == 0}] "$name has a clear 2 um halo ($crowded cells inside)"
}

# Soft blockages over the channels between the tile banks
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap macro [macros $block] {expr {[string match *tile_bank* [$macro getName]] ? $macro : [continue]}}]]
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] <= [[$left getBBox] xMax] && [$box xMax] >= [[$right getBBox] xMin]} {
            set covered 1
        }
    }
    check $covered "soft blockage between [$left getName] and [$right getName]"
}

# Scan: no plain flop left, SE from scan_en and SI from a scan input or a
# flop, both through buffers at most
proc source_of {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master]} {
            return $master
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set plain 0
set scan 0
set unhooked {}
set sources {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        incr plain
    }
    if {![string match SDFH* $master]} {
        continue
    }
    incr scan
    foreach pin {SE SI} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            lappend unhooked [$inst getName]/$pin
            continue
        }
        if {![dict exists $sources $net]} {
            dict set sources $net [source_of $net]
        }
        set source [dict get $sources $net]
        if {$pin eq "SE" && $source ne "scan_en" || $pin eq "SI" && ![regexp {^(scan_in\[\d+\]|SDFH)} $source]} {
            lappend unhooked "[$inst getName]/$pin from '$source'"
        }
    }
}
check [expr {$plain == 0 && $scan > 0}] "every flop is a scan flop ($scan scan flops, $plain others)"
check [expr {![llength $unhooked]}] "every scan flop shifts, SE from scan_en and SI from a scan input or a flop ([llength $unhooked] pins otherwise [lrange $unhooked 0 2])"

# Clock gates open for shift only, so their enables are tested in capture
set gates 0
set gate_faults {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set net [[$inst findITerm SE] getNet]
    set source [expr {$net eq "NULL" ? "" : [source_of $net]}]
    if {$source ne "scan_en"} {
        lappend gate_faults "[$inst getName]/SE from '$source'"
    }
}
check [expr {$gates > 0 && ![llength $gate_faults]}] "every clock gate's test enable comes from scan_en ($gates gates, [llength $gate_faults] otherwise [lrange $gate_faults 0 2])"

if {$failures} {
    puts "Floorplan check: $failures failures"
    exit 1
}
puts "Floorplan check: passed"
