# scan flops before sizing, so that the outline counts them
swap_scan_flops

# outline: 3:2, 52% of the cell area with scan flops and clock gates, four rows of margin
set outline [outline_for_area [logic_cell_area] 0.52 1.5 4]
initialize_floorplan \
  -die_area [dict get $outline die] \
  -core_area [dict get $outline core] \
  -site $kit(site)
source $kit(tracks_script)

# taps: every cell within 30 um of one along both wells; checkerboard at 25 um
tapcell \
  -distance 25 \
  -tapcell_master $kit(tap_cell) \
  -endcap_master $kit(tap_cell)

# supply grid: rails on M1 and M2, straps on M8 over the rails, straps and pins on M9,
# nothing on M7 but the pads of the stacks
# the rails join the M9 straps by via stacks three cuts wide, so that a stack blocks
# few vertical tracks under the wide straps; the cut pitch keeps the V6 and V8 spacing
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains Core -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M9 -width 2.0 -pitch 6.48 -offset 1.62 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M9} -cut_pitch 0.114 -max_columns 3
pdngen

# each rail joins every second strap of its net, the rails of a net taking turns, so
# that a strap's column loses half as many horizontal tracks on M4 and M6 to the
# stacks' pads (Floorplan and clocking, section 5.2)
thin_via_stacks {M1 M2} 2

# an M8 strap over each rail, 0.144 um wide: at least the 0.120 um of rule M8.W.4 for a
# long wire, and 0.126 um from the straps of the other net, 0.27 um away, against the
# 0.120 um of rule M8.S.6; the V8 of each stack joins it to the M9 strap above, and a V8
# of its own where thinning took the stack out. Rails that run past their outermost M9
# strap by over half its pitch (VDD in the west, VSS in the east) get a stack up to M8
# one row height from their end
add_rail_straps M2 M8 0.144
feed_rail_ends M2 M8 0.27

# every rail joined to the grid, before any cell is placed
check_power_grid -net VDD
check_power_grid -net VSS
report_supply_feeds $reports/supply_feeds.txt M9

# units, edge columns and pins
# the bus crosses on M4 and M6; north and south pins on M5 at four tracks
set areas [plan_dsp_core 0.52 {M5} {M5} {M4 M6} 0.192 0.128 $reports/plan.txt]
report_floorplan $reports/floorplan.txt $outline $areas
