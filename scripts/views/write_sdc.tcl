# Hand-off SDC of one mode at one corner, with the port budgets as numbers

foreach name {VIEWS_CORNER VIEWS_MODE VIEWS_NETLIST VIEWS_SPEF VIEWS_OUT FLOW_HOME ELE_PORT_REFERENCE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        exit 1
    }
}
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set netlist [file normalize $::env(VIEWS_NETLIST)]
set spef [file normalize $::env(VIEWS_SPEF)]
set out [file normalize $::env(VIEWS_OUT)]

source [file dirname [file normalize [info script]]]/libraries.tcl
read_verilog $netlist
link_design ele
read_spef $spef

# The flow SDC sources its shared part by a path relative to the repository
# root, and the port budgets need the built tree. Sign-off reads the SDC
# without ELE_SCAN_FREE, which is the flow's switch alone.
cd [file dirname [file dirname [file dirname [file normalize [info script]]]]]
unset -nocomplain ::env(ELE_SCAN_FREE)
set ::clock_tree_built 1
set mode_sdc flow/sdc/ele_$mode.sdc
if {![file readable $mode_sdc]} {
    puts "ERROR no constraints for mode $mode"
    exit 1
}

# At a clk_core period other than the grade's (ELE_CLK_CORE_PERIOD_PS), the
# file name carries the period.
set reading [expr {[info exists ::env(ELE_CLK_CORE_PERIOD_PS)] && $::env(ELE_CLK_CORE_PERIOD_PS) ne ""}]
set name ele_${mode}_$corner
if {$reading} {
    set name ele_${mode}_$::env(ELE_CLK_CORE_PERIOD_PS)ps_$corner
}

proc fail {message} {
    puts "ERROR $message"
    exit 1
}

# Words of one command as written, split at white space outside brackets,
# braces and quotes
proc words {command} {
    set words {}
    set word ""
    set depth 0
    set quoted 0
    foreach char [split [string trim $command] ""] {
        if {$depth == 0 && !$quoted && [string is space $char]} {
            if {$word ne ""} {
                lappend words $word
                set word ""
            }
            continue
        }
        append word $char
        switch -- $char {
            "\[" - "\{" { incr depth }
            "\]" - "\}" { incr depth -1 }
            "\"" { if {$depth == 0} { set quoted [expr {!$quoted}] } }
        }
    }
    if {$word ne ""} {
        lappend words $word
    }
    return $words
}

# Port delays are recorded while port_budget runs, so that each can be
# written with its reference pin's arrival added in.
set recording 0
set recorded {}
foreach command {set_input_delay set_output_delay} {
    rename ::$command ::flow_$command
    proc ::$command {args} [format {
        if {$::recording} {
            lappend ::recorded [list %1$s $args]
        }
        ::flow_%1$s {*}$args
    } $command]
}

# Output items: text lines, or port delays to be filled in once every
# constraint is read
set items {}
set comments {}

proc keep_comments {} {
    foreach line $::comments {
        lappend ::items [list text $line]
    }
    set ::comments {}
}

proc emit {text} {
    keep_comments
    lappend ::items [list text $text]
}

# One SDC file, command by command, run as read_sdc would and copied out
# unless it is one of the flow's own constructs
proc convert {path} {
    set text [read [set channel [open $path]]]
    close $channel
    set lines [split $text "\n"]
    if {[string match "# Wismar-ELE*" [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    set command ""
    foreach line $lines {
        if {$command eq ""} {
            if {[string trim $line] eq ""} {
                keep_comments
                lappend ::items [list text ""]
                continue
            }
            if {[string match "#*" [string trim $line]]} {
                lappend ::comments $line
                continue
            }
        }
        append command $line "\n"
        if {![info complete $command]} {
            continue
        }
        convert_command [string trimright $command]
        set command ""
    }
    if {$command ne ""} {
        fail "$path ends inside a command"
    }
}

proc convert_command {command} {
    set words [words $command]
    set verb [lindex $words 0]

    # Shared constraints, written inline
    if {$verb eq "source" && [lindex $words end] eq "flow/sdc/ele_common.sdc"} {
        keep_comments
        convert flow/sdc/ele_common.sdc
        return
    }

    # The sign-off command's SDC procedures are needed here, but not in the hand-off
    if {$verb eq "source" && [lindex $words end] eq "/opt/signoff/sdc.tcl"} {
        uplevel #0 $command
        keep_comments
        return
    }

    # The clk_core period, written as its number wherever it is used
    if {$verb eq "source" && [lindex $words end] eq "flow/sdc/ele_grade.tcl"} {
        uplevel #0 $command
        return
    }
    if {$verb eq "source"} {
        fail "cannot inline '$command'"
    }

    # Flow-only margin and the budget procedure, dropped with their comments
    if {$verb eq "proc" && [lindex $words 1] in {port_budget port_reference}} {
        uplevel #0 $command
        set ::comments {}
        return
    }
    if {$verb eq "set" && [lindex $words 1] eq "input_hold_margin"} {
        uplevel #0 $command
        if {$::input_hold_margin != 0} {
            fail "input_hold_margin is $::input_hold_margin without ELE_SCAN_FREE"
        }
        set ::comments {}
        return
    }

    # Sign-off branch of the flow switch
    if {$verb eq "if" && [string match {*::env(ELE_SCAN_FREE)*} [lindex $words 1]]} {
        if {[llength $words] != 5 || [lindex $words 3] ne "else"} {
            fail "cannot resolve '$command'"
        }
        set body [string trim [string range [lindex $words 4] 1 end-1]]
        uplevel #0 $body
        foreach line [split $body "\n"] {
            emit [string trim $line]
        }
        return
    }

    # Mean clock arrival, a comment with the figures in its place
    if {[regexp {^set (\w+) \[port_reference (\w+)\]$} $command -> variable clock]} {
        uplevel #0 $command
        set reference [uplevel #0 [list set $variable]]
        set at [lsearch -exact $reference -reference_pin]
        if {$at < 0} {
            fail "port_reference $clock gave no reference pin (clock tree not built?)"
        }
        dict set ::references $clock [get_full_name [lindex $reference $at+1]]
        keep_comments
        lappend ::items [list arrival $clock]
        return
    }

    # Port budgets as plain delays
    if {$verb eq "port_budget"} {
        set ::recording 1
        set ::recorded {}
        uplevel #0 $command
        set ::recording 0
        set inputs [lindex $words 3]
        set outputs [lindex $words 4]
        keep_comments
        foreach call $::recorded {
            lassign $call delay_command arguments
            set clock ""
            set options {}
            set positional {}
            set pin ""
            for {set at 0} {$at < [llength $arguments]} {incr at} {
                set argument [lindex $arguments $at]
                if {$argument eq "-reference_pin"} {
                    set pin [get_full_name [lindex $arguments [incr at]]]
                } elseif {$argument eq "-clock"} {
                    set clock [lindex $arguments [incr at]]
                } elseif {[string match -* $argument] && ![string is double -strict $argument]} {
                    lappend options $argument
                } else {
                    lappend positional $argument
                }
            }
            if {$clock eq "" || $pin eq "" || [llength $positional] != 2} {
                fail "'$command' gives a delay that cannot be resolved: $arguments"
            }
            set kind [expr {"-min" in $options ? "min" : "max"}]
            set value [lindex $positional 0]
            set ports [expr {$delay_command eq "set_input_delay" ? $inputs : $outputs}]
            set ports [regsub -all {\[get_ports (\w+\[\d+\])\]} $ports {[get_ports {\1}]}]
            lappend ::items [list delay $delay_command $clock $options $kind $value $pin $ports]
        }
        return
    }

    if {[info exists ::ele_clk_core_period]} {
        set command [string map [list {$::ele_clk_core_period} [format %.10g $::ele_clk_core_period]] $command]
    }
    if {[string match {*::env*} $command] || [string match {*port_budget*} $command]
        || [string match {*at_mean_arrival*} $command] || [string match {*port_reference*} $command]
        || [string match {*ele_clk_core_period*} $command]} {
        fail "cannot resolve '$command'"
    }

    # Everything else as written
    uplevel #0 $command
    emit $command
    if {$verb eq "create_clock"} {
        set name [lindex $words [lsearch -exact $words -name]+1]
        emit "set_propagated_clock \[get_clocks $name\]"
    }
}

set references [dict create]
convert $mode_sdc
keep_comments

# Propagated clocks, as sign-off times the block
set_propagated_clock [all_clocks]

# Reference pin arrivals, late for the -max delays and early for -min,
# after every constraint is in
proc arrival {pin kind} {
    set value [get_property [get_pins $pin] arrival_[expr {$kind eq "max" ? "max" : "min"}]_rise]
    if {![string is double -strict $value]} {
        fail "no arrival at $pin"
    }
    return $value
}

set title [dict get {func "functional mode" shift "scan shift mode"} $mode]
set period [format %.10g [get_property [get_clocks clk_core] period]]
set lines [list "# Wismar-ELE, $title at $period ps, $corner corner (ps, fF), port budgets resolved on the final database"]
if {$reading} {
    set kept $::env(ELE_CLK_CORE_PERIOD_PS)
    unset ::env(ELE_CLK_CORE_PERIOD_PS)
    set grade [format %.10g [ele_grade_period]]
    set ::env(ELE_CLK_CORE_PERIOD_PS) $kept
    lappend lines "# clk_core at $period ps instead of the speed grade's $grade ps, here and in every bound of one clk_core period below"
}
foreach item $items {
    switch [lindex $item 0] {
        text {
            lappend lines [lindex $item 1]
        }
        arrival {
            set clock [lindex $item 1]
            set pin [dict get $references $clock]
            if {![info exists explained]} {
                set explained 1
                lappend lines \
                    "# The budgets count from each clock's arrival at a reference register near the" \
                    "# mean of its registers, here at $corner. Input delays have that arrival added," \
                    "# late for -max and early for -min, and output delays have it taken off."
            }
            lappend lines [format "# %s: mean register arrival %.2f ps, %s at %.2f ps late and %.2f ps early" \
                               $clock [mean_clock_arrival $clock] $pin [arrival $pin max] [arrival $pin min]]
        }
        delay {
            lassign $item kind command clock options min_max value pin ports
            set shift [arrival $pin $min_max]
            set resolved [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
            lappend lines [format "%s -clock %s %s %.2f %s" $command $clock [join $options] $resolved $ports]
        }
    }
}

# Nothing of the flow may remain
foreach line $lines {
    foreach word {source ::env -reference_pin at_mean_arrival port_reference port_budget proc ele_clk_core_period} {
        if {[string first $word $line] >= 0 && ![string match "#*" $line]} {
            fail "'$word' left in the hand-off SDC: $line"
        }
    }
}

# One blank line between groups
proc tidy {lines} {
    set kept {}
    foreach line $lines {
        if {$line eq "" && ([llength $kept] == 0 || [lindex $kept end] eq "")} {
            continue
        }
        lappend kept $line
    }
    return [string trimright [join $kept "\n"]]
}

set handoff [open $out/$name.sdc w]
puts $handoff [tidy $lines]
close $handoff

# The timing model's copy, without the driving cell, at the grade alone
if {$mode eq "func" && !$reading} {
    set model [open $out/work/ele_func_${corner}_model.sdc w]
    puts $model [tidy [lsearch -all -inline -not -glob $lines set_driving_cell*]]
    close $model
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "done"
