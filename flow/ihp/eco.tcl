# margins of the round on extracted wires, in ns (runs/correlation.rst). The flow now
# extracts as sign-off does (flow/lib/extraction.tcl) and reads setup within 2 ps and
# hold within 0.5 ps of sign-off, so no share of a margin covers the extraction. The
# setup margin was 0.2 ns while the flow read 57 to 90 ps better than sign-off: less that
# gap it is 0.1 ns, the least tried at which the repair closes every endpoint (at 0.02
# and 0.05 ns it stops early and leaves -0.079 ns). The hold margin is unchanged
set eco_setup_margin 0.1
set eco_hold_margin 0.03
