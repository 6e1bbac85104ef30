source [file dirname [file dirname [file normalize [info script]]]]/lib/load.tcl

# a copy of the constraints without the set_driving_cell lines: the timing model counts
# the driving cell of the clock ports into every arc, and the top gives its own drivers
proc constraints_without_drivers {source target} {
  set channel [open $source r]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped == 0} {
    error "timing model: no set_driving_cell line in $source"
  }
  set channel [open $target w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "timing model: $dropped set_driving_cell lines left out of $target"
}

# one corner alone in the session: with several loaded, the fast view takes the slow
# corner's clock-to-output
global kit
set corner [flow_setting CORNER]
read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) {
  read_lef $lef
}
# the kit's setup names the slow and fast libraries; others come from the make file
if {[info exists kit(${corner}_libs)]} {
  set libs $kit(${corner}_libs)
} else {
  set libs [flow_setting LIBS]
}
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}

# the routed database and its extracted wires, then its constraints behind the built
# tree, so that the port budgets count from the routed tree's mean arrival
read_db [flow_setting PREVIOUS]
read_spef -corner $corner [flow_setting SPEF]
set model_sdc $reports/timing_model_$corner.sdc
constraints_without_drivers [flow_setting SDC] $model_sdc
read_timing_setup $model_sdc 1

# inputs of one gate that carry one signal are timed one by one, as sign-off's timer and
# OpenSTA time them. laypnr's default times them as switching together and adds a delay
# for it: 7.5 ps on the falling arc of an OA332x1 whose A2 and A3 both take bnd0_valid,
# which made dsp_core_asap7's slow model ask 8.2 ps more setup at that port than the
# block needs (runs/r18.rst, section 2). The ASAP7 netlists have some 6,000 such gates
set_joint_inputs 0

# the model as the writer gives it, and the derates of this session beside it. The writer
# puts the session's derates into the setup, hold and pulse-width arcs but not into the
# clock-to-output and clock-tree arcs, with no option for it; flow/stages/derate_model.py,
# which handoff.mk runs next, scales those arcs and writes the hand-off model
write_timing_model -corner $corner -library_name dsp_core_$corner -cell_name dsp_core $reports/dsp_core_${corner}_written.lib
# the factors as read_timing_setup sets them from the kit's setting
set derates [open $reports/timing_model_$corner.derates w]
puts $derates "late [expr {1.0 + $kit(derate)}]"
puts $derates "early [expr {1.0 - $kit(derate)}]"
puts $derates "source kit(derate) $kit(derate) of flow/$kit_name/setup.tcl, as read_timing_setup sets it"
close $derates
report_checks -path_delay max -corner $corner -group_path_count 1 -digits 3
