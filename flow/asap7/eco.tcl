# margins of the round on extracted wires, in ps (run record "Correlation of the flow's timing with sign-off"). The flow now
# extracts as sign-off does (flow/lib/extraction.tcl): it reads hold as sign-off does and
# setup 7 to 11 ps worse (the timer's joint switching of inputs that carry one signal),
# so no share of a margin covers the flow reading better than sign-off. The setup margin
# is 60 ps: with the M8 straps and a hold margin of 15 ps before routing, the routed
# layout read +46.7 ps, under the +51.3 ps of release-1, and this round on the extracted
# wires takes it to +60.0 ps, within the room that the rows have. The hold margin is
# the aim of at least 10 ps of hold at every corner and mode with 2 ps in hand, since
# routing took the fast corner's hold from the tree stage's 12 ps to 10.2 ps in run
# closure-1 (run record "Setup and hold margin")
set eco_setup_margin 60
set eco_hold_margin 12
