# dsp_core_asap7_fast: the ASAP7 speed grade at 1,105.92 MHz (release 1.2)
# The release's constraints (constraints/asap7/flow.sdc), arranged the same way by clock
# and interface, with the grade's core clock period of 904.22 ps (36 x 30.72 MHz), and the
# counters' crossing of release 1.1 (the write word into CYCLES and MACS) at its end.
# units: ps and fF

# mode
# the flow reads this file with no mode set: scan_en is then left free, so that
# shift paths get hold repair and scan_en gets a buffer tree
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "unknown mode $mode"
}

# periods
if {$mode eq "shift"} {
  set clk_period 10000
  set cfg_clk_period 10000
} else {
  set clk_period 904.22
  set cfg_clk_period 10000
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode
# scan_en selects the scan inputs of every flop and opens every clock gate
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# shift mode: scan_en is held at 1
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# port budgets count from the mean clock arrival at the registers
set clk_reference [at_mean_arrival clk]
set cfg_clk_reference [at_mean_arrival cfg_clk]

# clk: bundle, stall and reset
set clk_inputs [get_ports {bnd0_valid bnd0_data* bnd1_valid bnd1_data* stall rst_n}]
set clk_outputs [get_ports {bnd0_ready bnd1_ready}]
set_input_delay {*}$clk_reference -max [expr {0.40 * $clk_period}] $clk_inputs
set_input_delay {*}$clk_reference -min 0 $clk_inputs
set_output_delay {*}$clk_reference -max [expr {0.40 * $clk_period}] $clk_outputs
set_output_delay {*}$clk_reference -min 0 $clk_outputs

# clk: data memory ports
set memory_inputs [get_ports {mem0_rdata* mem1_rdata*}]
set memory_outputs [get_ports {mem0_req mem0_we mem0_be* mem0_addr* mem0_wdata* mem1_req mem1_we mem1_be* mem1_addr* mem1_wdata*}]
set_input_delay {*}$clk_reference -max [expr {0.50 * $clk_period}] $memory_inputs
set_input_delay {*}$clk_reference -min 0 $memory_inputs
set_output_delay {*}$clk_reference -max [expr {0.50 * $clk_period}] $memory_outputs
set_output_delay {*}$clk_reference -min 0 $memory_outputs

# clk: sample bus
set sample_inputs [get_ports {pt_in_valid pt_in_data*}]
set sample_outputs [get_ports {pt_out_valid pt_out_data*}]
set_input_delay {*}$clk_reference -max [expr {0.55 * $clk_period}] $sample_inputs
set_input_delay {*}$clk_reference -min 0 $sample_inputs
set_output_delay {*}$clk_reference -max [expr {0.55 * $clk_period}] $sample_outputs
set_output_delay {*}$clk_reference -min 0 $sample_outputs

# clk: scan chains 0 to 14
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_reference -max [expr {0.40 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$clk_reference -min 0 $clk_scan_inputs
set_output_delay {*}$clk_reference -max [expr {0.40 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_reference -min 0 $clk_scan_outputs

# clk: scan enable
set_input_delay {*}$clk_reference -max [expr {0.40 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$clk_reference -min 0 [get_ports scan_en]

# cfg_clk: register port and its reset
set cfg_inputs [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_clk_reference -max [expr {0.50 * $cfg_clk_period}] $cfg_inputs
set_input_delay {*}$cfg_clk_reference -min 0 $cfg_inputs
set_output_delay {*}$cfg_clk_reference -max [expr {0.50 * $cfg_clk_period}] $cfg_outputs
set_output_delay {*}$cfg_clk_reference -min 0 $cfg_outputs

# cfg_clk: scan chain 15
set_input_delay {*}$cfg_clk_reference -max [expr {0.40 * $cfg_clk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_clk_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_clk_reference -max [expr {0.40 * $cfg_clk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_clk_reference -min 0 [get_ports {scan_out[15]}]

# cfg_clk: scan enable, in the flow only
# the free scan_en reaches registers and clock gates of both clocks, so it is
# timed against each clock on its own; the paths that would pair it with the
# other clock are cut below
if {$mode eq "flow"} {
  set_input_delay {*}$cfg_clk_reference -add_delay -max [expr {0.40 * $cfg_clk_period}] [get_ports scan_en]
  set_input_delay {*}$cfg_clk_reference -add_delay -min 0 [get_ports scan_en]
  # scan_en as launched on clk is not timed into cfg_clk registers
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks cfg_clk]
  # scan_en as launched on cfg_clk is not timed into clk registers
  set_false_path -from [get_clocks cfg_clk] -through [get_ports scan_en] -to [get_clocks clk]
}

# register port crossings
# each is bounded by one clk period without clock latency. The synchronised
# request or acknowledge reaches the far side at least two of its clock edges
# after the held access words or read data were launched, so this bound keeps
# the words settled before they are taken. Hold is not checked between the two
# asynchronous clocks.
set crossing_bound 904.22

# request level into the clk side's synchroniser
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_cfg.req_level*}] -to [get_cells {u_cfg_core.u_req_sync.stage1*}]
# no hold check across the clocks
set_false_path -hold -from [get_cells {u_cfg.req_level*}] -to [get_cells {u_cfg_core.u_req_sync.stage1*}]

# access words, held by the cfg_clk side from the request until the acknowledge
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_cfg.hold_*}] -to [get_cells {u_cfg_core.access_*}]
# no hold check across the clocks
set_false_path -hold -from [get_cells {u_cfg.hold_*}] -to [get_cells {u_cfg_core.access_*}]

# acknowledge level into the cfg_clk side's synchroniser
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_cfg_core.ack_level*}] -to [get_cells {u_cfg.u_ack_sync.stage1*}]
# no hold check across the clocks
set_false_path -hold -from [get_cells {u_cfg_core.ack_level*}] -to [get_cells {u_cfg.u_ack_sync.stage1*}]

# core reset state into the cfg_clk side's synchroniser
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_cfg_core.core_hold*}] -to [get_cells {u_cfg.u_hold_sync.stage1*}]
# no hold check across the clocks
set_false_path -hold -from [get_cells {u_cfg_core.core_hold*}] -to [get_cells {u_cfg.u_hold_sync.stage1*}]

# read data, held by the clk side from the acknowledge until the next request
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_cfg_core.read_data*}] -to [get_cells {u_cfg.cfg_rdata*}]
# no hold check across the clocks
set_false_path -hold -from [get_cells {u_cfg_core.read_data*}] -to [get_cells {u_cfg.cfg_rdata*}]

# release 1.1: the counters CYCLES and MACS load the held write word (dsp_core interface,
# section 12). The word is launched when the access starts and is taken in the access's
# performed cycle, at least three clk edges after the synchronised request, so the
# crossing is bounded like the other access words: one clk period without clock latency
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_cfg.hold_wdata*}] -to [get_cells {u_cfg_core.cycles* u_cfg_core.macs*}]
# no hold check across the clocks
set_false_path -hold -from [get_cells {u_cfg.hold_wdata*}] -to [get_cells {u_cfg_core.cycles* u_cfg_core.macs*}]
