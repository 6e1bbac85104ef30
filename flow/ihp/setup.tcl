set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# views: the single Vt of the kit
set kit(tech_lef) $platform/lef/sg13g2_tech.lef
set kit(cell_lefs) [list $platform/lef/sg13g2_stdcell.lef]
set kit(slow_libs) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set kit(fast_libs) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set kit(rc_script) $platform/setRC.tcl
set kit(rcx_rules) $platform/IHP_rcx_patterns.rules

# the instantiated clock gates stay; repair may not add more of them
set kit(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# rows, grid and layers
set kit(site) CoreSite
set kit(grid) 0.005
set kit(signal_layers) Metal2-Metal5
set kit(clock_layers) Metal2-Metal5
set kit(tap_cell) ""
set kit(fill_cells) {sg13g2_fill_1 sg13g2_fill_2}
set kit(tie_cells) {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
set kit(derate) 0.05

# cells that the flow's own scripts name
set kit(scan_map) [dict create \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
# every scan flop, so that the stitch also finds flops that repair has resized
set kit(scan_masters) {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set kit(clock_gate_masters) {sg13g2_slgcp_1 sg13g2_lgcp_1}
set kit(repeater_masters) {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set kit(scan_out_buffer) sg13g2_buf_2
set kit(buffer_input_pin) A
set kit(buffer_output_pin) X
set kit(clock_through_pins) {A CLK}
set kit(flop_clock_pin) CLK
set kit(flop_data_pin) D
set kit(flop_output_pins) {Q Q_N}
set kit(inverting_outputs) {Q_N}
set kit(scan_enable_pin) SCE
set kit(scan_input_pin) SCD

# design names the scripts look for
set kit(scan_enable_port) scan_en
set kit(core_clock) clk
set kit(port_clock) cfg_clk
set kit(synchroniser_first_stage) {*sync.stage1*}

# layers of the sample bus between its two stages
set kit(bus_layers) Metal3-Metal5

# routing resources kept back for the router, by layer: crowding Metal2 slows detailed routing
set kit(route_adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set kit(hold_margin) 0.0

# padding of the cells where the first placement's global routes are over capacity:
# gcells of halo around each crowded one, empty sites on each side of a cell, and
# rounds, each judged on the placement that the round before left, the least crowded
# placement kept (runs/congestion.rst; flow/lib/design.tcl). Four sites, not two: the
# tree and repairs of the later stages fill the room that the padding made in the
# register files' bands, and with two sites the first global route of both IHP levels
# of releases 1.6 and 1.7 went over 1,100 gcell edges (runs/r18.rst, section 3)
set kit(congestion_padding) {1 4 3}
