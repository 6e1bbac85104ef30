source [file dirname [file dirname [file normalize [info script]]]]/lib/load.tcl

# the slow corner alone, as sign-off times each corner
global kit
read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) {
  read_lef $lef
}
define_corners slow
foreach lib $kit(slow_libs) {
  read_liberty -corner slow $lib
}

# the routed database and its extracted wires, so that the port budgets count from the
# routed clock tree's mean arrival
read_db [flow_setting PREVIOUS]
read_spef -corner slow [flow_setting SPEF]
read_timing_setup [flow_setting SDC] 1

# the constraints as the block reads them, with the reference pins of the port budgets
# written out by name
write_sdc -digits 6 $results/dsp_core.sdc
