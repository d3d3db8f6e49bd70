# Core outline: the frozen outline, and the size that the synthesized netlist
# would give at the planned utilization and aspect ratio

set block [ord::get_db_block]
set db [ord::get_db]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Cells with every flop counted as its scan flop, and macros
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Tap cells, estimated high at one every 25 um in each row and an endcap at
# each end, which covers the extra endcaps where rows meet a macro
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set utilization $::env(ELE_UTILIZATION)
set aspect $::env(ELE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set height [expr {sqrt($core_area / $aspect)}]
    set width [expr {$height * $aspect}]
    set taps [expr {$height / $row_height * ($width / 25.0 + 2)}]
    set core_area [expr {($cell_area + $taps * $tap_area + $macro_area) / $utilization}]
}

# Height in steps of 2.16 um, which puts every macro edge that is flush with
# the core on both the row grid and the M4 track grid. The die adds one step.
set step 2.16
set height [expr {$step * round(sqrt($core_area / $aspect) / $step)}]
set width [expr {$site_width * round($core_area / $height / $site_width)}]
set sized [format "%.3f x %.3f um" $width $height]

# The outline was frozen with the RTL (ELE_CORE_WIDTH and ELE_CORE_HEIGHT),
# and a later netlist keeps it: the sizing above is only printed beside it.
# Run 11's netlist, with the memories' chip enables held off in test mode,
# sized to one more 0.216 um column and a die of 38,021 um2, over the frozen
# 37,987 um2.
if {[info exists ::env(ELE_CORE_WIDTH)] && $::env(ELE_CORE_WIDTH) ne ""} {
    set width $::env(ELE_CORE_WIDTH)
    set height $::env(ELE_CORE_HEIGHT)
}
set die_width [expr {$width + 2 * $step}]
set die_height [expr {$height + 2 * $step}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $step $step [expr {$width + $step}] [expr {$height + $step}]]

puts [format "Core size: cells %.0f um2 (%d flops as scan flops), taps %.0f um2, macros %.0f um2" \
    $cell_area $flops [expr {$taps * $tap_area}] $macro_area]
puts [format "Core size: %.3f x %.3f um at %.1f%% utilization (the netlist alone would give %s), die %.3f x %.3f um" \
    $width $height [expr {100.0 * ($cell_area + $taps * $tap_area + $macro_area) / ($width * $height)}] \
    $sized $die_width $die_height]
