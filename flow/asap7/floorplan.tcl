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

# supply grid: rails on M1 and M2, mesh on M8 and M9 with pins on M9
# the grid tool joins horizontal rails only through a vertical strap layer below M8,
# so narrow M7 straps under each M8 crossing carry the via stacks
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains Core -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -pitch 12.96 -offset 3.24 -spacing 5.936
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -pitch 12.96 -offset 3.24 -spacing 4.88
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -pitch 12.96 -offset 3.24 -spacing 4.88
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M7}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# every rail joined to the grid, before any cell is placed
check_power_grid -net VDD
check_power_grid -net VSS

# units, edge columns and pins
# the bus crosses on M4 and M6; north and south pins on M5 at four tracks
set areas [plan_dsp_core 0.52 {M5} {M5} {M4 M6} 0.192 0.128 $reports/plan.txt]
report_floorplan $reports/floorplan.txt $outline $areas
