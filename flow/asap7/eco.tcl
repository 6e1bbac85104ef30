# margins of the round on extracted wires, in ps (runs/correlation.rst). The flow now
# extracts as sign-off does (flow/lib/extraction.tcl): it reads hold as sign-off does and
# setup 7 to 11 ps worse (the timer's joint switching of inputs that carry one signal),
# so no share of a margin covers the flow reading better than sign-off. The setup margin
# is that of the first round, the repair's own guard. The hold margin is the aim of at
# least 10 ps of hold at every corner and mode (runs/margins.rst) with 2 ps in hand,
# since routing took the fast corner's hold from the tree stage's 12 ps to 10.2 ps in
# run closure-1
set eco_setup_margin 20
set eco_hold_margin 12
