source [file dirname [file dirname [file normalize [info script]]]]/lib/load.tcl

load_stage [flow_setting PREVIOUS] [flow_setting SDC] 1

# the database and its DEF are written before extraction, which drops the router's patches
save_stage $results

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $results/dsp_core.spef

# the timer counts the extracted wires only once they are read back
read_spef $results/dsp_core.spef
report_stage_timing $reports $loops
