source [file dirname [file dirname [file normalize [info script]]]]/lib/load.tcl
source $flow_root/lib/extraction.tcl

# the views, then the cut resistances of the technology LEF, then the stage's database
read_kit_views
set lef_cut_resistances [cut_resistances]
read_db [flow_setting PREVIOUS]
read_timing_setup [flow_setting SDC] 1

# the database and its DEF are written before extraction, which drops the router's patches
save_stage $results

# timing on the extracted wires, extracted as sign-off extracts and read at each corner
# with the kit's scale, as the ECO stage reads them
restore_cut_resistances $lef_cut_resistances
read_extracted_wires $results/dsp_core.spef [dict get $extraction_capacitance_scale $kit_name]
report_stage_timing $reports $loops
