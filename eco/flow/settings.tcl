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

# the hand edit (eco/flow/hand.tcl): the plan's targets that it makes itself (the
# counters' data pins and their clock gates' enables), and the kit's cell for each
# logical function, as {cell input-pins output-pin}. Inputs are in the function's
# order: ao21 (a1 a2 b) is a1 & a2 | b; sel (s a1 ns a0) is s ? a1 : a0, ns being the
# complement of s, which IHP's mux leaves out ('-') and ASAP7's AND-OR cell takes. The
# smallest cells that the release's synthesis may use; ASAP7's *xp* cells are barred
# there (flow/asap7/setup.tcl), so NOR3x1 and OR4x1 stand in for a four-input NOR
set eco_hand_targets {
  {u_cfg_core.cycles\[*\]}
  {u_cfg_core.macs\[*\]}
  u_cfg_core.u_cycles_gate.u_cell
  u_cfg_core.u_macs_gate.u_cell
}
set eco_hand_cells(ihp) [dict create \
  inv {sg13g2_inv_1 {A} Y} \
  and2 {sg13g2_and2_1 {A B} X} \
  and3 {sg13g2_and3_1 {A B C} X} \
  and4 {sg13g2_and4_1 {A B C D} X} \
  or2 {sg13g2_or2_1 {A B} X} \
  or3 {sg13g2_or3_1 {A B C} X} \
  or4 {sg13g2_or4_1 {A B C D} X} \
  nor2 {sg13g2_nor2_1 {A B} Y} \
  nor3 {sg13g2_nor3_1 {A B C} Y} \
  ao21 {sg13g2_a21o_1 {A1 A2 B1} X} \
  sel {sg13g2_mux2_1 {S A1 - A0} X}]
set eco_hand_cells(asap7) [dict create \
  inv {INVx1_ASAP7_75t_L {A} Y} \
  and2 {AND2x2_ASAP7_75t_L {A B} Y} \
  and3 {AND3x1_ASAP7_75t_L {A B C} Y} \
  and4 {AND4x1_ASAP7_75t_L {A B C D} Y} \
  or2 {OR2x2_ASAP7_75t_L {A B} Y} \
  or3 {OR3x1_ASAP7_75t_L {A B C} Y} \
  or4 {OR4x1_ASAP7_75t_L {A B C D} Y} \
  nor2 {NOR2x1_ASAP7_75t_L {A B} Y} \
  nor3 {NOR3x1_ASAP7_75t_L {A B C} Y} \
  ao21 {AO21x1_ASAP7_75t_L {A1 A2 B} Y} \
  sel {AO22x1_ASAP7_75t_L {A1 A2 B1 B2} Y}]

# where the hand edit joins the counters' registers: 'data' puts an AND-OR cell before
# each data pin, 'scan' goes through the scan enable and scan input (eco/flow/hand.tcl)
set eco_hand_method(asap7) scan
set eco_hand_method(ihp) scan
