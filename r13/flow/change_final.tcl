# release 1.3: the final stage of the metal-only change. The routed change is a DEF (the
# base's, with the touched nets' wiring spliced in: r13/route.mk); this stage reads it with
# the kit's views and writes what the base's final and ECO stages write for its checks and
# hand-off views: the database and netlist, the extracted wires at each corner (extracted
# as sign-off extracts, as flow/stages/final.tcl does) and the stage's timing report. The
# DEF itself is not written again: sign-off and the hand-off read the spliced DEF, which
# the make rule copies beside these files.
# Settings: KIT (the base's flow folder, e.g. asap7_r13), DEF, SDC, RESULTS, REPORTS.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow lib load.tcl]
source $flow_root/lib/extraction.tcl

read_kit_views
set lef_cut_resistances [cut_resistances]
read_def [flow_setting DEF]
read_timing_setup [flow_setting SDC] 1

write_db $results/dsp_core.odb
write_verilog $results/dsp_core.v

restore_cut_resistances $lef_cut_resistances
read_extracted_wires $results/dsp_core.spef [dict get $extraction_capacitance_scale $kit_name]
report_stage_timing $reports $loops
