# Before the clock trees: clock wire RC and the SRAM clock gates
#
# The platform estimates clock wires at 51 ohm/um; the trees run on M5, which
# has about 19, so the estimate takes M5's values.
set_wire_rc -clock -layer M5

# The tree builder would put the six SRAMs on a macro tree of their own,
# clocked apart from the registers that talk to them. Each SRAM is clocked
# through a clock gate of its own, whose clock pin leaves the net for the
# build and joins the register tree afterwards (cts_post.tcl), next to the
# registers around it.
set ::ele_sram_clocks {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set gated [[$inst findITerm clk] getNet]
    if {$gated eq "NULL"} { error "SRAM [$inst getName] has no clock net" }
    set gate ""
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "SRAM [$inst getName] is not clocked by a clock gate"
    }
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "clock gate [$gate getName] has no clock net" }

    # the registers on the same clock net, whose leaf nets it will share
    set sinks {}
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other ne $gate && [$iterm isInputSignal] && ![[$other getMaster] isBlock]} {
            lappend sinks [list [$other getName] [[$iterm getMTerm] getName]]
        }
    }
    if {![llength $sinks]} { error "SRAM [$inst getName] shares its clock net with no register" }
    lappend ::ele_sram_clocks [list [$inst getName] [$gate getName] [$net getName] $sinks]
    $pin disconnect
    puts "SRAM clock gate [$gate getName]/CLK leaves [$net getName] ([llength $sinks] register pins) for the tree build"
}

