# registers of the two single-cycle loops, by name pattern; u_cl* stands for each cluster
# l1: ALU result register, late bypass, ALU, saturation
# l2: accumulator, add or subtract, saturation
set loop_registers {
    l1 {u_cl*.alu_result_q[*]*}
    l2 {u_cl*.u_mac.g_accumulator[*].value[*]*}
}

proc loop_cells {pattern cluster} {
    set registers [get_cells [string map [list u_cl* u_cl$cluster] $pattern]]
    if {[llength $registers] == 0} {
        error "loops.tcl: no register of cluster $cluster matches $pattern"
    }
    return $registers
}
