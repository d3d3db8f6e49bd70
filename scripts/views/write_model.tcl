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
read_sdc $sdc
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

# Header comment and library comment
set channel [open $raw]
set model [read $channel]
close $channel
set header [list "/*" \
    " Wismar-ELE timing model at $corner, functional mode, from the final netlist" \
    " with ele_$corner.spef and propagated clocks. write_timing_model sets the" \
    " derates aside, so the arcs carry no OCV and the top applies its own. Each" \
    " output has one clock-to-output delay, its latest. The clock pins give the" \
    " insertion delay as min_ and max_clock_tree_path." \
    "" \
    " The SRAM views are typical only and serve both corners, so these figures" \
    " rest on them and are estimates:"]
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
