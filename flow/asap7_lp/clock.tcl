# dsp_core_asap7_lp: margins of the tree and global-route stages and the clock tree. Each
# power knob is a variable with the release 1.3 base's value as its default
# (flow/asap7/clock.tcl), so that the level's first build runs the base's flow; a make
# variable of the same name (r15/layout.mk) gives another value for a trial, and is
# hashed with each stage's inputs. The spare flops are sinks of the clk tree like every
# other flop (or behind an island gate where the plan lists one). Times in ps.
source $flow_root/asap7/clock.tcl

# ---- repair margins of the tree stage (flow/stages/cts.tcl), in ps --------------------
# setup and hold margins of the repairs after the tree; the global-route stage
# (flow/stages/route_global.tcl) reads the same two. Base: 10 and 15
set setup_margin [lp_knob LP_SETUP_MARGIN 10]
set hold_margin [lp_knob LP_HOLD_MARGIN 15]

# ---- the clock tree -------------------------------------------------------------------
# the root buffer, the buffers of the tree, the sinks of a leaf cluster (0: the tool's
# default) and the bound on skew in ps.
# Base: root BUFx12f, list BUFx4 BUFx8 BUFx12f, the tool's clusters, skew 30, the tool's slew (the level: 55 ps)
set cts_root_buf [lp_knob LP_CTS_ROOT_BUF BUFx12f_ASAP7_75t_L]
set cts_buf_list [lp_knob LP_CTS_BUF_LIST {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
set cts_cluster_size [lp_knob LP_CTS_CLUSTER_SIZE 0]
set cts_cluster_diameter [lp_knob LP_CTS_CLUSTER_DIAMETER 0]
set cts_max_skew [lp_knob LP_CTS_MAX_SKEW 30]
# the slew that the leaves aim at on the registers' clock pins, in ps (0: the tool's aim
# from the libraries, 36.5 ps on this kit, the base's): a larger aim lets a leaf drive more
# pins, so the tree has fewer buffers, at some cost in the flops' clock-pin power and their
# timing. The level takes 55 ps: the clock tree before the gates holds about a fifth of the
# base's power (run record "Release 1.5", section 1), and on one netlist 55 ps took the
# tree from 419 to 270 buffers and the whole run from 5.4505 to 5.3409 mW at the ECO stage,
# for 16 ps of setup in the flow (trial slew, section 3)
set cts_max_slew [lp_knob LP_CTS_MAX_SLEW 55]

# ---- clock gates placed by a list (design review, DR-22) ------------------------------
# a file of lines "instance x y" (um, the cell's lower-left corner; '#' starts a comment):
# before the tree is built, each listed clock gate is moved to its point, on the nearest
# legal site, and fixed there, so that the tree takes it where it stands. The default
# list is empty: no gate is moved
set clock_gate_places [lp_knob LP_CLOCK_GATE_PLACES $flow_root/asap7_lp/clock_gate_places.txt]

# release 1.4's procedures that place the listed gates (flow/ihp_lp/clock.tcl, whose
# tree procedure is IHP's and is replaced below)
source [file join [file dirname $flow_root] r15 flow clock_gates.tcl]

# the kit's tree with the knobs' values; the listed gates are placed first
proc build_clock_trees {} {
  global cts_root_buf cts_buf_list cts_cluster_size cts_cluster_diameter cts_max_skew cts_max_slew clock_gate_places reports
  place_listed_clock_gates $clock_gate_places $reports/clock_gate_places.txt
  set options [list -root_buf $cts_root_buf -buf_list $cts_buf_list -sink_clustering_enable -max_skew $cts_max_skew]
  if {$cts_cluster_size > 0} {
    lappend options -sink_clustering_size $cts_cluster_size
  }
  if {$cts_max_slew > 0} {
    lappend options -max_slew $cts_max_slew
  }
  if {$cts_cluster_diameter > 0} {
    lappend options -sink_clustering_max_diameter $cts_cluster_diameter
  }
  clock_tree_synthesis {*}$options
}
