# scan flops before sizing, so that the outline counts them
swap_scan_flops

# outline: 3:2, 52% of the cell area with scan flops and clock gates, two rows of margin
set outline [outline_for_area [logic_cell_area] 0.52 1.5 2]
initialize_floorplan \
  -die_area [dict get $outline die] \
  -core_area [dict get $outline core] \
  -site $kit(site)

# tracks on the cells' grid: 0.48 across and 0.42 along the rows on Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supply grid: rails on Metal1, straps and pins on TopMetal1, nothing on TopMetal2
# the via stacks from the rails are three cuts wide, so that they block few vertical
# tracks on Metal2 and Metal4 under the wide straps: at five cuts, global routes were
# over capacity along the straps (runs/congestion.rst)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 3
pdngen

# each rail joins every second strap of its net, the rails of a net taking turns, so
# that a strap's column loses half as many horizontal tracks on Metal3 and Metal5 to
# the stacks' pads (Floorplan and clocking, section 5.2)
thin_via_stacks {Metal1} 2

# every rail joined to the grid, before any cell is placed
check_power_grid -net VDD
check_power_grid -net VSS
report_supply_feeds $reports/supply_feeds.txt TopMetal1

# units, edge columns and pins
# the bus crosses on Metal3 and Metal5; north and south pins on Metal2 and Metal4
set areas [plan_dsp_core 0.52 {Metal2 Metal4} {Metal2 Metal4} {Metal3 Metal5} 0.96 0.84 $reports/plan.txt]
report_floorplan $reports/floorplan.txt $outline $areas
