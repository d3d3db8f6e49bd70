# After repair design in placement: the test_mode cone
#
# Both modes hold test_mode by case analysis (0 in func, 1 in shift), and
# repair design leaves alone every net whose value the constraints hold
# constant, although sign-off checks the slew of those nets in every mode.
# The memories' chip enables are gated with test_mode, so an inverter of
# test_mode drives gates at all six SRAMs; unrepaired, it reached 449 ps
# against the 320 ps limit at SS. Repair design runs once more here with the
# case analysis lifted, then the constraint is restored. Only delay on the
# test_mode cone changes; the test_mode port's budget times it in both modes.
set ele_test_mode [get_ports test_mode]
unset_case_analysis $ele_test_mode
estimate_parasitics -placement
puts "test_mode cone: repair design with the case analysis lifted"
repair_design_helper
set_case_analysis 0 $ele_test_mode
estimate_parasitics -placement
