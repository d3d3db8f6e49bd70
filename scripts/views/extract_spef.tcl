# Parasitics of the final database for the SS and FF views

read_db $::env(VIEWS_DB)
set out $::env(VIEWS_OUT)

# The platform ships one OpenRCX rule set (nominal RC, no corners), so one
# extraction serves both files.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/ele_SS.spef
file copy -force $out/ele_SS.spef $out/ele_FF.spef
