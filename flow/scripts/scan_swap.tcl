# Scan flop swap, run after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Chains 0 to 14 take the clk_core flops in turn, chain 15 the clk_ring flops.
# Each flop's SI joins its chain's scan_in for now, so the loads of scan_in[k]
# are the flops of chain k until the chains are stitched by location.
set ring_flops {}
foreach cell [all_registers -clock clk_ring] {
    dict set ring_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_inputs [[$block findBTerm "scan_in\[$chain\]"] getNet]
}

set swapped 0
set core_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        continue
    }

    # dbInst swapMaster needs equal pin lists, so the flop is rebuilt
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }

    if {[dict exists $ring_flops $name]} {
        set chain 15
    } else {
        set chain [expr {$core_flops % 15}]
        incr core_flops
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [lindex $scan_inputs $chain]
    incr swapped
}
puts "Scan flops swapped in: $swapped"

# Rebuilt flops drop out of the timing exceptions that named them, so the
# constraints are cleared and read again.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
