# margins of the round on extracted wires, in ns (runs/correlation.rst). The flow now
# extracts as sign-off does (flow/lib/extraction.tcl) and reads setup within 2 ps and
# hold within 0.5 ps of sign-off, so no share of a margin covers the extraction. The
# setup margin was 0.2 ns while the flow read 57 to 90 ps better than sign-off: less that
# gap it was 0.1 ns, the least tried at which the repair closes every endpoint (at 0.02
# and 0.05 ns it stops early and leaves -0.079 ns). Since release 1.8 it is 0.3 ns: the
# detailed routes of the long nets from the register files' read muxes to the operand
# registers, which the weakest cells drive, carry 15 to 27% more capacitance than their
# global routes, and one such path of dsp_core_ihp_lp went from +0.585 ns at global route,
# untouched by that stage's repair, to +0.143 ns after routing, under the level's goal of
# +0.2266 ns (runs/r18.rst, section 4). At 0.3 ns the round resized 61 | 47 cells and
# added 230 | 25 hold buffers on release 1.8's dsp_core_ihp | dsp_core_ihp_lp. The hold
# margin is unchanged
set eco_setup_margin 0.3
set eco_hold_margin 0.03
