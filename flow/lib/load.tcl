# the library, then the kit's settings
set flow_root [file dirname [file dirname [file normalize [info script]]]]
foreach part {design query floorplan grid plan scan timing} {
  source $flow_root/lib/$part.tcl
}
set kit_name [flow_setting KIT]
source $flow_root/$kit_name/setup.tcl
set reports [flow_setting REPORTS]
set results [flow_setting RESULTS]
file mkdir $reports $results

# the two single-cycle loops, each from its registers back to the same registers
# L1 runs from the ALU result through the late bypass, the ALU and saturation, and
# L2 from an accumulator through the adder and saturation
set loops {
  L1 {u_cl*.alu_result_q*} {u_cl*.alu_result_q*}
  L2 {u_cl*.u_mac.g_accumulator*.value*} {u_cl*.u_mac.g_accumulator*.value*}
}
