# capacitance of the extracted wires at each corner, as a factor on the extraction:
# the kit's slow corner takes the maximum and its fast corner the minimum
set eco_capacitance_scale {slow 1.12 fast 0.88}

# margins of the round on extracted wires, in ns
set eco_setup_margin 0.2
set eco_hold_margin 0.03
