# release 1.1, synthesis of the patched RTL only (eco/eco.mk appends this file to the ECO's
# flow constraints for gatesyn; sign-off and the layout do not read it)
# the counters' next state is built 0.5 ns inside the period: mapped for the clock alone,
# the 29-bit increment of MACS's high part became a serial chain that missed the
# release's setup by 59 ps on the routed layout, and the repair's 271 buffers did not
# mend it (run eco1-i2)
set_path_margin -setup -to [get_cells {u_cfg_core.macs* u_cfg_core.cycles*}] 0.5
