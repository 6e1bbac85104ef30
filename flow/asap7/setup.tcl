set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM

# views: low Vt for synthesis and repair
set kit(tech_lef) $platform/lef/asap7_tech_1x_201209.lef
set kit(cell_lefs) [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set kit(slow_libs) {}
set kit(fast_libs) {}
foreach family {AO_LVT INVBUF_LVT OA_LVT SIMPLE_LVT} {
  lappend kit(slow_libs) {*}[glob $library/asap7sc7p5t_${family}_SS_nldm_*.lib*]
  lappend kit(fast_libs) {*}[glob $library/asap7sc7p5t_${family}_FF_nldm_*.lib*]
}
lappend kit(slow_libs) $library/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend kit(fast_libs) $library/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
set kit(rc_script) $platform/setRC.tcl
set kit(rcx_rules) $platform/rcx_patterns.rules

# cells kept out: the smallest drive strengths crowd the pins,
# and DFFHQx4 has no scan twin
set kit(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# rows, grid and layers
set kit(site) asap7sc7p5t
set kit(grid) 0.001
set kit(tracks_script) $platform/openRoad/make_tracks.tcl
set kit(signal_layers) M2-M7
set kit(clock_layers) M4-M7
set kit(tap_cell) TAPCELL_ASAP7_75t_L
set kit(fill_cells) {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
set kit(tie_cells) {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
set kit(derate) 0.05

# cells that the flow's own scripts name
set kit(scan_map) [dict create \
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L \
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L \
  DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L]
# every scan flop, so that the stitch also finds flops that repair has resized
set kit(scan_masters) {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L SDFLx1_ASAP7_75t_L SDFLx2_ASAP7_75t_L SDFLx3_ASAP7_75t_L SDFLx4_ASAP7_75t_L}
set kit(clock_gate_masters) {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set kit(repeater_masters) {INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx3_ASAP7_75t_L INVx4_ASAP7_75t_L INVx5_ASAP7_75t_L INVx6_ASAP7_75t_L INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set kit(scan_out_buffer) BUFx2_ASAP7_75t_L
set kit(buffer_input_pin) A
set kit(buffer_output_pin) Y
set kit(clock_through_pins) {A CLK}
set kit(flop_clock_pin) CLK
set kit(flop_data_pin) D
set kit(flop_output_pins) {QN}
set kit(inverting_outputs) {QN}
set kit(scan_enable_pin) SE
set kit(scan_input_pin) SI

# design names the scripts look for
set kit(scan_enable_port) scan_en
set kit(core_clock) clk
set kit(port_clock) cfg_clk
set kit(synchroniser_first_stage) {*sync.stage1*}

# layers of the sample bus between its two stages
set kit(bus_layers) M4-M6

# routing resources kept back for the router, by layer
set kit(route_adjustments) {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set kit(hold_margin) 0.0

# padding of the cells where the first placement's global routes are over capacity:
# gcells of halo around each crowded one, empty sites on each side of a cell, and
# rounds. None here: the routes crowd across the straps' via stacks, not among the
# cells, and padding raised the overflow (runs/congestion.rst)
set kit(congestion_padding) {0 0 0}
