# The grade's start: release 1.0's routed ASAP7 layout (its ECO stage, as signed off)
# timed at the grade's clock with the grade's constraints, on the release's extracted
# wires of each corner. It changes nothing; it writes the stage timing report of the
# flow (worst paths, loops, summary) into REPORTS.
# Run by make grade-start with KIT=asap7, RELEASE (the release's ECO folder), SDC and
# REPORTS set.
source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/load.tcl

set release [flow_setting RELEASE]
read_kit_views
read_db $release/dsp_core.odb
foreach corner {slow fast} {
  read_spef -corner $corner $release/dsp_core_$corner.spef
}
read_timing_setup [flow_setting SDC] 1
report_stage_timing $reports $loops
