# release 1.3, metal-only change on ASAP7: the crossing that the change adds, read after
# release 1.1's flow constraints (build/eco1/asap7/flow.sdc); times in ps as there. This
# file is the change's proposal for its sign-off constraints; the edit stage's timing
# indication reads it (r13/change.mk).
# XERR's clear reads the held write word's bit 3 (u_cfg.hold_wdata[3], cfg_clk), as
# release 1.1's counter writes read the word: it is launched when the access starts and
# taken in the access's performed cycle, at least three clk edges after the synchronised
# request, so the crossing is bounded like the release's other access words: one clk
# period without clock latency. XERR is held in the spare flop that the change's table
# names (r13/change/asap7_map.tsv: spare_c3r3_flop1)
set r13m_crossing_bound 1017.25
set_max_delay -ignore_clock_latency $r13m_crossing_bound -from [get_cells {u_cfg.hold_wdata*}] -to [get_cells {spare_c3r3_flop1}]
# no hold check across the clocks
set_false_path -hold -from [get_cells {u_cfg.hold_wdata*}] -to [get_cells {spare_c3r3_flop1}]
