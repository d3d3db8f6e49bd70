# Cell and SRAM libraries of one corner (VIEWS_CORNER is SS or FF)

set corner $::env(VIEWS_CORNER)
if {$corner ni {SS FF}} {
    puts "ERROR corner $corner is neither SS nor FF"
    exit 1
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_libraries {}
foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend kit_libraries $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    lappend kit_libraries $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}

# The sequential libraries as the flow and sign-off read them: copies whose
# clock gates pass the clock also with the test enable held at 1
# (flow/scripts/icg_liberty.py). The copies go beside the netlist, under
# work/liberty.
set views_dir [file dirname [file normalize $::env(VIEWS_NETLIST)]]
set icg_script [file normalize [file dirname [info script]]/../../flow/scripts/icg_liberty.py]
if {[catch {exec python3 $icg_script $views_dir/work/liberty {*}$kit_libraries} listed]} {
    puts "ERROR icg_liberty.py: $listed"
    exit 1
}
set libraries [split [string trim $listed]]

# The SRAM views are typical only and serve both corners.
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib

# Output-port timing groups in the SIMPLE libraries, harmless
suppress_msg 1212
foreach library $libraries {
    if {![file readable $library]} {
        puts "ERROR library $library not found"
        exit 1
    }
    read_liberty $library
}
