# dsp_core_asap7_fast: the ASAP7 speed grade at 1,105.92 MHz (release 1.2).
# The release's ASAP7 settings (flow/asap7/setup.tcl), with the super-low Vt views loaded
# beside the low Vt ones for the grade's Vt plan (Floorplan and clocking, section 10):
# synthesis and every repair use low Vt cells alone, and only the flow's Vt passes
# (flow/asap7_fast/vt.tcl) put super-low Vt cells in, on the paths that need them.
set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM

# views: low Vt and super-low Vt, at the slow and fast corners
set kit(tech_lef) $platform/lef/asap7_tech_1x_201209.lef
set kit(cell_lefs) [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit(slow_libs) {}
set kit(fast_libs) {}
foreach flavour {LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    lappend kit(slow_libs) {*}[glob $library/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]
    lappend kit(fast_libs) {*}[glob $library/asap7sc7p5t_${family}_${flavour}_FF_nldm_*.lib*]
  }
  lappend kit(slow_libs) $library/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  lappend kit(fast_libs) $library/asap7sc7p5t_SEQ_${flavour}_FF_nldm_220123.lib
}
set kit(rc_script) $platform/setRC.tcl
set kit(rcx_rules) $platform/rcx_patterns.rules

# cells kept out: the smallest drive strengths crowd the pins, DFFHQx4 has no scan
# twin, and every super-low Vt cell, which the repairs may not choose: the Vt passes
# swap cells to super-low Vt themselves, with this list lifted for the swap alone
set kit(dont_use_release) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set kit(dont_use) [concat $kit(dont_use_release) {*_ASAP7_75t_SL}]

# rows, grid and layers: the release's
set kit(site) asap7sc7p5t
set kit(grid) 0.001
set kit(tracks_script) $platform/openRoad/make_tracks.tcl
set kit(signal_layers) M2-M7
set kit(clock_layers) M4-M7
set kit(tap_cell) TAPCELL_ASAP7_75t_L
# fill of both flavours: the filler placement fills a gap beside a super-low Vt cell with
# super-low Vt fill (its implant), and stops where it has none (run vt-trial-1)
set kit(fill_cells) {}
foreach suffix {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend kit(fill_cells) ${cell}_ASAP7_75t_$suffix
  }
}
set kit(tie_cells) {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
set kit(derate) 0.05

# cells that the flow's own scripts name; the scan and clock gate lists hold both
# flavours, so that the stitch and the reports also find swapped cells
set kit(scan_map) [dict create \
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L \
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L \
  DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L]
set kit(scan_masters) {}
foreach suffix {L SL} {
  foreach size {1 2 3 4} {
    lappend kit(scan_masters) SDFHx${size}_ASAP7_75t_$suffix SDFLx${size}_ASAP7_75t_$suffix
  }
}
set kit(clock_gate_masters) {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set kit(repeater_masters) {}
foreach suffix {L SL} {
  foreach cell {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13 BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
    lappend kit(repeater_masters) ${cell}_ASAP7_75t_$suffix
  }
}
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

# no padding of crowded cells, as in the release
set kit(congestion_padding) {0 0 0}

# the library's extraction settings are keyed by the kit's folder name: the grade's
# wires are ASAP7's, so its key takes ASAP7's scales as soon as the library sets them
proc add_grade_extraction_key {name1 name2 op} {
  upvar #0 extraction_capacitance_scale scales
  if {![dict exists $scales asap7_fast]} {
    dict set scales asap7_fast [dict get $scales asap7]
  }
}
trace add variable ::extraction_capacitance_scale write add_grade_extraction_key

# the Vt plan's procedures
source [file join [file dirname [file normalize [info script]]] vt.tcl]
