# capacitance of the extracted wires at each corner, as a factor on the extraction:
# the kit has one set of rules for all corners
set eco_capacitance_scale {slow 1.0 fast 1.0}

# margins of the round on extracted wires, in ps
set eco_setup_margin 20
set eco_hold_margin 10
