# Wismar-ELE speed grade: the clk_core period in ps
#
# The period is set in one place, design.json's clk_core entry (period_ns,
# with target_ns equal to it), which sign-off's bench and power check read
# too. Every constraint and session takes it from there; there is no default.
# ELE_CLK_CORE_PERIOD_PS, when set, times the same design at another period
# (the 1.0 GHz reading of the 1.1 GHz grade).
# Read from the repository root, as the SDCs read their shared part.

proc ele_grade_period {} {
    if {[info exists ::env(ELE_CLK_CORE_PERIOD_PS)] && $::env(ELE_CLK_CORE_PERIOD_PS) ne ""} {
        set period $::env(ELE_CLK_CORE_PERIOD_PS)
        if {![string is double -strict $period] || $period <= 0} {
            error "ELE_CLK_CORE_PERIOD_PS '$period' is not a period in ps"
        }
        return $period
    }
    set design design.json
    if {[info exists ::env(ELE_ROOT)]} {
        set design $::env(ELE_ROOT)/design.json
    }
    set channel [open $design]
    set text [read $channel]
    close $channel
    set found [regexp -all -inline \
        {\{\s*"port"\s*:\s*"clk_core"\s*,\s*"period_ns"\s*:\s*([0-9.]+)\s*,\s*"target_ns"\s*:\s*([0-9.]+)\s*\}} $text]
    if {[llength $found] != 3} {
        error "$design: no single clk_core entry with period_ns and target_ns"
    }
    lassign $found - period_ns target_ns
    if {![string is double -strict $period_ns] || $period_ns <= 0 || $period_ns != $target_ns} {
        error "$design: clk_core period_ns $period_ns and target_ns $target_ns must be one period"
    }
    return [expr {round($period_ns * 1000000.0) / 1000.0}]
}

set ::ele_clk_core_period [ele_grade_period]
