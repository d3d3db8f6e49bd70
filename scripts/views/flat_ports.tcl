# Port requirements of the flat block at one corner, as the timing model states them

foreach name {VIEWS_CORNER VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        exit 1
    }
}

source [file dirname [file normalize [info script]]]/libraries.tcl
read_verilog $::env(VIEWS_NETLIST)
link_design ele
read_spef $::env(VIEWS_SPEF)

# The model's own SDC, without its port delays, and with no derate, as
# write_timing_model sets both aside. Its output load is noted for the
# comparison.
foreach command {set_input_delay set_output_delay set_load} {
    rename ::$command ::kept_$command
}
proc ::set_input_delay {args} {}
proc ::set_output_delay {args} {}
proc ::set_load {args} {
    set ::output_load [lindex $args end-1]
    ::kept_set_load {*}$args
}
read_sdc $::env(VIEWS_SDC)
foreach command {set_input_delay set_output_delay set_load} {
    rename ::$command {}
    rename ::kept_$command ::$command
}
if {![info exists output_load]} {
    puts "ERROR $::env(VIEWS_SDC) sets no output load"
    exit 1
}
unset_timing_derate
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    puts "port $name $direction"
    if {$direction eq "input" && $name ni $clock_ports} {
        lappend inputs $port
    } elseif {$direction eq "output"} {
        lappend outputs $port
    }
}

puts "load $output_load"

# Requirement of each path end: setup is how long before the clock pin's
# edge the data must arrive, hold how long after it the data must stay
proc picoseconds {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc requirement {path_end} {
    set data [picoseconds [$path_end data_arrival_time]]
    set latency [picoseconds [$path_end target_clk_delay]]
    set margin [picoseconds [$path_end margin]]
    if {[$path_end min_max] eq "max"} {
        return [list setup [expr {$data - $latency + $margin}]]
    }
    return [list hold [expr {$latency - $data + $margin}]]
}

# Latest and earliest arrival at every output from one clock, a line for
# each that exists
proc clock_to_output {clock outputs latest earliest} {
    set clock_port [get_full_name [get_property $clock sources]]
    foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach label [list $latest $earliest] path_delay {max min} {
                set path_ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $path_delay \
                                   -group_path_count 1]
                if {[llength $path_ends]} {
                    puts [format "%s %s %s %s %.3f" $label $name $clock_port $edge \
                              [picoseconds [[lindex $path_ends 0] data_arrival_time]]]
                }
            }
        }
    }
}

foreach clock [all_clocks] {
    set clock_port [get_full_name [get_property $clock sources]]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs

    # Inputs
    foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set worst [dict create]
            foreach path_end [find_timing_paths -${edge}_from $port -to $clock -path_delay min_max \
                                  -group_path_count 1000000 -endpoint_path_count 1] {
                lassign [requirement $path_end] check value
                if {![dict exists $worst $check] || $value > [dict get $worst $check]} {
                    dict set worst $check $value
                }
            }
            dict for {check value} $worst {
                puts [format "%s %s %s %s %.3f" $check $name $clock_port $edge $value]
            }
        }
    }

    # Insertion delay over the clock's register and macro clock pins
    set period [get_property $clock period]
    foreach edge {rise fall} {
        set offset [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
        set earliest ""
        set latest ""
        foreach pin [all_registers -clock_pins -clock $clock] {
            set early [get_property $pin arrival_min_$edge]
            set late [get_property $pin arrival_max_$edge]
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                continue
            }
            if {$earliest eq "" || $early < [lindex $earliest 0]} {
                set earliest [list $early [get_full_name $pin]]
            }
            if {$latest eq "" || $late > [lindex $latest 0]} {
                set latest [list $late [get_full_name $pin]]
            }
        }
        puts [format "tree %s min %s %.3f %s" $clock_port $edge [expr {[lindex $earliest 0] - $offset}] [lindex $earliest 1]]
        puts [format "tree %s max %s %.3f %s" $clock_port $edge [expr {[lindex $latest 0] - $offset}] [lindex $latest 1]]
    }

    # Clock to output from the registers alone, as in the model
    unset_input_delay -clock $clock $inputs
    clock_to_output $clock $outputs output earliest
    unset_output_delay -clock $clock $outputs
}

# Clock to output once more with no load beyond the block's own wire, the
# point that write_timing_model builds its tables from. A load changed after
# timing has run is timed wrongly until the SPEF is read again.
set_load 0 $outputs
read_spef $::env(VIEWS_SPEF)
foreach clock [all_clocks] {
    set_output_delay 0 -clock $clock $outputs
    clock_to_output $clock $outputs unloaded unloaded_earliest
    unset_output_delay -clock $clock $outputs
}
puts "done"
