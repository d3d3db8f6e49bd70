# Output port buffers at their pins, run after global placement and scan
# stitching
#
# The timing model of the hand-off views gives each output the load table of
# its driving cell, which holds only while the wire from that cell to the pin
# is short. The timing-driven placer left some port buffers 60 to 150 um from
# their pins, where the model read up to 14 ps early. Each output port's
# buffer, the only driver of a net that reaches nothing but the port, moves to
# the core edge beside its pin; detailed placement legalises it, and the
# repair stages buffer the longer wire that now runs up to it.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

proc ele_clamp {value low high} {
    return [expr {$value < $low ? $low : ($value > $high ? $high : $value)}]
}

set moved 0
set skipped {}
set total_um 0.0
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL"} { continue }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
        lappend skipped [$bterm getName]
        continue
    }
    set driver [lindex $iterms 0]
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![$driver isOutputSignal] || ![string match BUF* [$master getName]]} {
        lappend skipped [$bterm getName]
        continue
    }
    set pin [$bterm getBBox]
    set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set w [$master getWidth]
    set h [$master getHeight]
    set x [ele_clamp [expr {$cx - $w / 2}] $core_x0 [expr {$core_x1 - $w}]]
    set y [ele_clamp [expr {$cy - $h / 2}] $core_y0 [expr {$core_y1 - $h}]]
    lassign [$inst getLocation] old_x old_y
    set total_um [expr {$total_um + (abs($old_x - $x) + abs($old_y - $y)) / double($dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts [format "Output port buffers moved to their pins: %d, %.0f um in all" $moved $total_um]
if {[llength $skipped] > 0} {
    puts "Output ports without a buffer of their own, left as placed: [join $skipped { }]"
}
