# release 1.8: the floorplan of the base level dsp_core_ihp. It is release 1.7's
# (r13/flow/release_floorplan.tcl: release 1.0's outline, rows, signal pins and
# pass-through fences from the frozen plan RELEASE_FLOORPLAN_DEF, the kit's release
# floorplan for the rest), with the supply grid of the low-power levels in the
# pass-through columns: every rail there joins every strap of its net that crosses the
# column (r14/flow/pass_grid.tcl, whose thin_via_stacks takes the place of the library's;
# design review DR-21 and DR-23).
#
# The sample bus's flops and their hold buffers switch in every cycle in those columns, at
# the die's west and east edges, where a thinned rail runs on to its second strap. The
# worst points of release 1.7's sign-off lay there (runs/r18.rst, section 5): IHP VDD
# 0.616% at a stage 1 flop of the west column, ASAP7 VSS 1.1727% at a hold buffer of it,
# against 0.37% and 0.58% on the low-power levels, which have this grid.
#
# dsp_core_asap7 keeps release 1.7's floorplan and layout (r17/r17.mk): with this grid
# its drop fell to VDD 0.964% and VSS 0.816%, within the block's share of 1%, but its new
# layout (trial r18-asap7-1) read setup +62.1 ps and 5.866 mW in sign-off, against
# release 1.7's +78.1 ps and 5.845 mW and release 1.0's +64.5 ps. The file takes either
# kit.
#
# The kept boxes are the frozen plan's fences, widened by the low-power levels' halo of
# each kit (flow/asap7_lp/floorplan.tcl, flow/ihp_lp/floorplan.tcl). Nothing is added
# above the rails' layers but stacks that the kit's grid draws and thinning took out, so
# the straps, the supply pins and the abstract stay as they are.

set pass_grid_stacks 1
switch -glob $kit_name {
  asap7* {
    set pass_grid_halo 3.24
  }
  ihp* {
    set pass_grid_halo 7.56
  }
  default {
    error "floorplan: no pass-through grid halo for kit $kit_name"
  }
}
source [file join [file dirname $flow_root] r14 flow pass_grid.tcl]
source [file join [file dirname $flow_root] r13 flow release_floorplan.tcl]
