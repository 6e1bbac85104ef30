# margins of the round on extracted wires, in ps (runs/correlation.rst). The flow now
# extracts as sign-off does (flow/lib/extraction.tcl): it reads hold as sign-off does and
# setup 7 to 11 ps worse (the timer's joint switching of inputs that carry one signal),
# so no share of a margin covers the flow reading better than sign-off. The margins are
# those of the first round, the repair's own guard
set eco_setup_margin 20
set eco_hold_margin 10
