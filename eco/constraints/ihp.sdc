# release 1.1 (ECO on release 1.0): constraints added to the release's flow constraints,
# read after them; times in ns as there
# the counters CYCLES and MACS load the held write word (dsp_core interface, section 12).
# The word is launched when the access starts and is taken in the access's performed
# cycle, at least three clk edges after the synchronised request, so the crossing is
# bounded like the release's other access words: one clk period without clock latency
set eco1_crossing_bound 5.08626
set_max_delay -ignore_clock_latency $eco1_crossing_bound -from [get_cells {u_cfg.hold_wdata*}] -to [get_cells {u_cfg_core.cycles* u_cfg_core.macs*}]
# no hold check across the clocks
set_false_path -hold -from [get_cells {u_cfg.hold_wdata*}] -to [get_cells {u_cfg_core.cycles* u_cfg_core.macs*}]
