# dsp_core_asap7_lp: the crossing that release 1.3's metal-only change added, in the RTL
# since release 1.4 (XERR, STATUS bit 3), read after release 1.1's flow constraints
# (build/eco1/asap7/flow.sdc, and its synthesis file); times in ps as there. Release 1.4's
# IHP file (flow/ihp_lp/crossing.sdc) with ASAP7's clk period: XERR's clear reads the held
# write word's bit 3 (u_cfg.hold_wdata[3], cfg_clk), as release 1.1's counter writes read
# the word: it is launched when the access starts and taken in the access's performed
# cycle, at least three clk edges after the synchronised request, so the crossing is
# bounded like the release's other access words: one clk period without clock latency
set lp_crossing_bound 1017.25
set_max_delay -ignore_clock_latency $lp_crossing_bound -from [get_cells {u_cfg.hold_wdata*}] -to [get_cells {u_cfg_core.xerr*}]
# no hold check across the clocks
set_false_path -hold -from [get_cells {u_cfg.hold_wdata*}] -to [get_cells {u_cfg_core.xerr*}]
