# Liberty timing model of the block at one corner, functional mode

foreach name {VIEWS_CORNER VIEWS_NETLIST VIEWS_SPEF VIEWS_OUT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        exit 1
    }
}
set corner $::env(VIEWS_CORNER)
set out [file normalize $::env(VIEWS_OUT)]

# One corner in this session
source [file dirname [file normalize [info script]]]/libraries.tcl
read_verilog $::env(VIEWS_NETLIST)
link_design ele
read_spef $::env(VIEWS_SPEF)

# write_timing_model counts a clock port's driving cell into every arc, so
# the model is written from the hand-off SDC less its set_driving_cell.
set sdc $out/work/ele_func_${corner}_model.sdc
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp -line {^\s*set_driving_cell} $text]} {
    puts "ERROR $sdc sets a driving cell"
    exit 1
}

# write_timing_model sets the port delays aside, so they are left out here
# too. The clock-to-output paths timed after it then start at the registers
# alone, as the model's do.
foreach command {set_input_delay set_output_delay} {
    rename ::$command ::kept_$command
    proc ::$command {args} {}
}
read_sdc $sdc
foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::kept_$command ::$command
}
set_propagated_clock [all_clocks]

set raw $out/work/ele_$corner.raw.lib
write_timing_model -library_name ele_$corner -cell_name ele $raw

# Figures that rest on an SRAM's typical-only view: arcs of data ports whose
# paths start or end at an SRAM, and insertion delays that end at an SRAM
# clock pin
proc on_sram {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    return [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set resting {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
    } else {
        set reached [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
    }
    foreach pin $reached {
        if {[on_sram $pin]} {
            lappend resting $name
            break
        }
    }
}

# Port names with whole buses folded, for the header
proc bus_names {names} {
    set bits [dict create]
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            dict lappend bits $base $index
        } else {
            dict set bits $name {}
        }
    }
    set shown {}
    dict for {base indices} $bits {
        if {![llength $indices]} {
            lappend shown $base
        } elseif {[llength $indices] == [llength [get_ports $base\[*\]]]} {
            lappend shown "$base\[*\]"
        } else {
            foreach index [lsort -integer $indices] {
                lappend shown "$base\[$index\]"
            }
        }
    }
    return $shown
}

set resting [bus_names [lsort $resting]]

set insertions {}
foreach clock [all_clocks] {
    set earliest ""
    set latest ""
    foreach pin [all_registers -clock_pins -clock $clock] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            continue
        }
        if {$earliest eq "" || $early < [lindex $earliest 0]} {
            set earliest [list $early $pin]
        }
        if {$latest eq "" || $late > [lindex $latest 0]} {
            set latest [list $late $pin]
        }
    }
    foreach {kind sink} [list min $earliest max $latest] {
        if {$sink ne "" && [on_sram [lindex $sink 1]]} {
            lappend insertions "[get_full_name [get_property $clock sources]] ${kind}_clock_tree_path\
                ends at [get_full_name [lindex $sink 1]]"
        }
    }
}
puts "data ports on SRAM paths: $resting"
puts "insertion delays at SRAM clock pins: $insertions"

set channel [open $raw]
set model [read $channel]
close $channel

# Clock to output at FF, from the earliest path
#
# write_timing_model writes each output's latest path only, but the FF model
# serves hold at the top. Its cell_rise and cell_fall tables are moved by
# earliest less latest of their output and edge, timed at the SDC load with
# no derates, and the transition tables stay as written. The SPEF is read
# again first, because the load that write_timing_model set aside and
# restored is otherwise timed wrongly.
proc picoseconds {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc shift_values {line shift} {
    if {![regexp {^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;?\s*)$} $line -> head body tail]} {
        puts "ERROR cannot read the table line '$line'"
        exit 1
    }
    set values [lmap value [split $body ,] {format %.5f [expr {[string trim $value] + $shift}]}]
    return "$head[join $values ,]$tail"
}

if {$corner eq "FF"} {
    unset_timing_derate
    read_spef $::env(VIEWS_SPEF)

    set shifts [dict create]
    foreach clock [all_clocks] {
        set clock_port [get_full_name [get_property $clock sources]]
        set_output_delay 0 -clock $clock [all_outputs]
        foreach port [all_outputs] {
            set name [get_full_name $port]
            foreach launch {rise fall} type {rising_edge falling_edge} {
                foreach edge {rise fall} {
                    set arrivals {}
                    foreach path_delay {max min} {
                        set path_ends [find_timing_paths -${launch}_from $clock -${edge}_to $port \
                                           -path_delay $path_delay -group_path_count 1]
                        if {[llength $path_ends]} {
                            lappend arrivals [picoseconds [[lindex $path_ends 0] data_arrival_time]]
                        }
                    }
                    if {[llength $arrivals] == 2} {
                        lassign $arrivals latest earliest
                        dict set shifts [list $name $clock_port $type $edge] [expr {$earliest - $latest}]
                        puts [format "clock-to-output %s %s %s %s latest %.3f earliest %.3f" \
                                  $name $clock_port $type $edge $latest $earliest]
                    }
                }
            }
        }
        unset_output_delay -clock $clock [all_outputs]
    }

    set pin ""
    set related ""
    set type ""
    set table ""
    set moved {}
    set lines {}
    foreach line [split $model "\n"] {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> table]} {
        } elseif {[regexp {^\s*values\s*\(} $line] && $type in {rising_edge falling_edge}
                  && $table in {cell_rise cell_fall}} {
            set key [list $pin $related $type [string range $table 5 end]]
            if {![dict exists $shifts $key]} {
                puts "ERROR no earliest and latest path for the arc $key"
                exit 1
            }
            set line [shift_values $line [dict get $shifts $key]]
            lappend moved $key
        }
        lappend lines $line
    }
    set model [join $lines "\n"]

    set unmatched {}
    foreach key [dict keys $shifts] {
        if {$key ni $moved} {
            lappend unmatched $key
        }
    }
    if {[llength $unmatched]} {
        puts "ERROR paths without an arc in the model: [lrange $unmatched 0 3]"
        exit 1
    }
    if {![llength $moved]} {
        puts "ERROR no clock-to-output arc in $raw"
        exit 1
    }
    lassign [lindex [lsort -real -index 1 [lmap {key shift} $shifts {list $key $shift}]] 0] key shift
    puts [format "%d clock-to-output tables moved, by %.3f ps at most (%s)" [llength $moved] $shift [join $key]]
}

# Header comment and library comment
set header [list "/*" \
    " Wismar-ELE timing model at $corner, functional mode, from the final netlist" \
    " with ele_$corner.spef and propagated clocks. write_timing_model sets the" \
    " derates aside, so the arcs carry no OCV and the top applies its own. The" \
    " clock pins give the insertion delay as min_ and max_clock_tree_path." \
    ""]
if {$corner eq "FF"} {
    lappend header \
        " Each output has one clock-to-output delay. At FF it is the earliest path's," \
        " for hold at the top. write_timing_model gives the latest, so the cell_rise" \
        " and cell_fall tables of these arcs were moved by earliest less latest of" \
        " their output and edge at the SDC load. The transition tables are as" \
        " written."
} else {
    lappend header \
        " Each output has one clock-to-output delay. At $corner it is the latest path's," \
        " for setup at the top."
}
lappend header \
    "" \
    " The SRAM views are typical only and serve both corners, so these figures" \
    " rest on them and are estimates:"
foreach text $insertions {
    lappend header "  $text"
}
set line "  setup, hold and clock-to-output arcs of"
foreach name $resting {
    if {[string length "$line $name"] > 76} {
        lappend header $line
        set line "   "
    }
    append line " $name"
}
if {[llength $resting]} {
    lappend header $line
} elseif {![llength $insertions]} {
    lappend header "  none"
}
if {![llength $resting]} {
    lappend header " No setup, hold or clock-to-output arc runs through an SRAM."
}
lappend header "*/"
set comment "Wismar-ELE at $corner, estimates where arcs rest on the typical-only SRAM views"
set model [regsub {comment\s*:\s*"";} $model "comment : \"$comment\";"]
if {![string match "*$comment*" $model]} {
    puts "ERROR no library comment in $raw"
    exit 1
}
set channel [open $out/ele_$corner.lib w]
puts $channel [join $header "\n"]
puts -nonewline $channel $model
close $channel
puts "done"
