# settings of the release 1.1 ECO by kit
# new registers are clocked through leaf buffers of their own, so that the clock gate,
# and the release's registers behind it, see one input more for each buffer, not the new
# registers' clock pins: on ASAP7, where the gate drove its 16 registers itself, 29 more
# pins on its output made the clock come 10 ps later and cost the scan path into
# u_cfg.hold_wdata[0] its hold (run eco1-a4). The most registers that one such buffer
# drives: IHP's Liberty limits every output to a fanout of 8, which binds the tree too.
# Where the tree has a leaf buffer its cell is copied, else the kit's cell below is used
set eco_clock_leaf_fanout(asap7) 16
set eco_clock_leaf_fanout(ihp) 8
set eco_clock_leaf_cell(asap7) BUFx4_ASAP7_75t_L
set eco_clock_leaf_cell(ihp) sg13g2_buf_8

# the repair round on the extracted wires, made only where the changed layout reads
# worse than these margins: release 1.0's cells are held (dont_touch), so that only the
# new cells and nets are sized or buffered. The margins lie under the release's own
# worst slack read by the flow (+60.0 ps | +0.276 ns setup, +11.3 ps | +0.059 ns hold), so
# that no endpoint of the release is repaired, and above the ECO's targets (setup and
# hold no more than 5 ps | 20 ps under release 1.0's sign-off figures)
set eco_setup_margin(asap7) 58
set eco_hold_margin(asap7) 9
set eco_setup_margin(ihp) 0.265
# IHP's hold margin lies 2 ps over the target of +0.0391 ns: at 0.045 ns the repair of the
# cfg_clk port ends that the new registers moved took the cells added to 978, over twice
# the plan's forecast of 480 (run eco1-make4)
set eco_hold_margin(ihp) 0.041

# hold pads on the new cells' ends that the repair leaves: the cell and the margin of
# paths from input ports that the release's clock stage uses (flow/KIT/clock.tcl:
# hold_pad_cell, port_hold_margin)
set eco_hold_pad_cell(asap7) BUFx2_ASAP7_75t_L
set eco_port_hold_margin(asap7) 22
set eco_hold_pad_cell(ihp) sg13g2_buf_1
set eco_port_hold_margin(ihp) 0.06

# area that the repair round may spend per 1% of the period gained (laypnr's
# set_opt_config -area_per_period; its notes suggest 10 to 30 where cell area counts for
# little, as for the few hundred cells of the ECO). On IHP, 10 left setup at +0.227 ns
# (run eco1-make5), under the ECO's target of +0.2566 ns; 30 reaches +0.277 ns
set eco_area_per_period(asap7) 30
set eco_area_per_period(ihp) 30

# share of the new cells' paths that the power recovery may size down (repair_timing
# -recover_power), keeping their setup slack above the margin above
set eco_recover_power 100
