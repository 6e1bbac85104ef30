# release 1.3, metal-only change on IHP: the crossing that the change adds, read after
# release 1.1's flow constraints (build/eco1/ihp/flow.sdc); times in ns as there. This
# file is the change's proposal for its sign-off constraints; the edit stage's timing
# indication reads it (r13/change.mk).
# XERR's clear reads the held write word's bit 3 (u_cfg.hold_wdata[3], cfg_clk), as
# release 1.1's counter writes read the word: it is launched when the access starts and
# taken in the access's performed cycle, at least three clk edges after the synchronised
# request, so the crossing is bounded like the release's other access words: one clk
# period without clock latency. XERR is held in the spare flop that the change's table
# names; the flop below is the one the table of the placed base names
# (build/r13m/ihp/edit/place/map.tsv: spare_c3r5_flop0), to be checked against
# r13/change/ihp_map.tsv once the routed base gives it
set r13m_crossing_bound 5.08626
set_max_delay -ignore_clock_latency $r13m_crossing_bound -from [get_cells {u_cfg.hold_wdata*}] -to [get_cells {spare_c3r5_flop0}]
# no hold check across the clocks
set_false_path -hold -from [get_cells {u_cfg.hold_wdata*}] -to [get_cells {spare_c3r5_flop0}]
