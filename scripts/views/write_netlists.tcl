# Gate-level and LVS netlists of the final database

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set out $::env(VIEWS_OUT)

# Physical cells by LEF class
set physical [dict create TAPCELL {} FILLER {} DECAP {}]
set count [dict create TAPCELL 0 FILLER 0 DECAP 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    switch [$master getType] {
        CORE_WELLTAP { set kind TAPCELL }
        CORE_SPACER { set kind [expr {[string match DECAP* $name] ? "DECAP" : "FILLER"}] }
        default { continue }
    }
    dict incr count $kind
    if {$name ni [dict get $physical $kind]} {
        dict lappend physical $kind $name
    }
}

# Gate level, for timing and equivalence
write_verilog -remove_cells [concat {*}[dict values $physical]] $out/ele.v

# LVS, with every cell and the supply connections
write_verilog -include_pwr_gnd $out/ele_lvs.v

# Counts for the check, one master a line
set counts [open $out/work/netlist_cells.txt w]
dict for {kind masters} $physical {
    puts $counts "class $kind [dict get $count $kind]"
    foreach name $masters {
        puts $counts "master $kind $name"
    }
}
close $counts
dict for {kind number} $count {
    puts "$kind $number"
}
