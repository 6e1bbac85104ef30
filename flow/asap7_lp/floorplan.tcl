# dsp_core_asap7_lp: release 1.0's floorplan of the kit, outline, pins and fences, as the
# release 1.3 base takes it (r14/flow/release_floorplan.tcl, which names the kit from the
# level's folder); the spare islands are placed by the placement stage. The supply grid is
# the kit's (flow/asap7/floorplan.tcl: rails on M1 and M2, an M8 strap over each rail,
# straps and pins on M9, each rail joined to every second M9 strap of its net by a via
# stack), but that every rail in the pass-through columns joins every strap of its net
# there (r14/flow/pass_grid.tcl, release 1.4's; design review, DR-23).

# every via stack kept in the pass-through columns: 1; 0 thins them as release 1.0 does
set pass_grid_stacks [lp_knob LP_GRID_PASS_STACKS 1]
# the columns' boxes are the fences widened by this much on each side, in um: half the M9
# strap pitch of 6.48 um, so that the first strap of the other net beyond each fence
# (VDD at x 5.94 um in the west, VSS at x 112.86 um in the east) keeps all its stacks too
set pass_grid_halo [lp_knob LP_GRID_PASS_HALO 3.24]

set lp_flow_folder [file join [file dirname $flow_root] r14 flow]
source [file join $lp_flow_folder pass_grid.tcl]
source [file join $lp_flow_folder release_floorplan.tcl]
