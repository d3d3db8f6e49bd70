# One mode at one corner, loaded as sign-off loads it, for the hold step
#
# The mode's SDC is read here with one corner and the extracted parasitics
# already in, with the port budgets' reference registers named in
# ELE_PORT_REFERENCE, and written out.
foreach name {ELE_ECO_DB ELE_ECO_SPEF ELE_ECO_MODE ELE_ECO_CORNER ELE_ECO_SDC ELE_PORT_REFERENCE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set corner $::env(ELE_ECO_CORNER)
suppress_message STA 1212
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(ELE_ECO_DB)
read_spef $::env(ELE_ECO_SPEF)

# Sign-off's modes set no flow variable: the functional mode then holds
# scan_en low.
unset -nocomplain ::env(ELE_SCAN_FREE)
set ::clock_tree_built 1
cd $::env(ELE_ROOT)
source flow/sdc/ele_$::env(ELE_ECO_MODE).sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(ELE_ECO_SPEF)

foreach clock {clk_core clk_ring} {
    puts "reference $clock,$::port_reference_pin($clock)"
}
write_sdc -no_timestamp $::env(ELE_ECO_SDC)

# Worst endpoints, for the step's log
foreach check {min max} {
    puts [format "worst %s %.2f ps" $check [sta::time_sta_ui [sta::worst_slack_cmd $check]]]
    foreach path_end [sta::find_timing_paths -path_delay $check -group_path_count 20 \
                          -endpoint_path_count 1 -sort_by_slack] {
        puts [format "endpoint %s %.2f %s" $check [sta::time_sta_ui [$path_end slack]] \
            [get_full_name [$path_end pin]]]
    }
}
