# release 1.6: the register port's reset mend (dsp_core interface, sections 10.1 and
# 10.4) on the low-power bases dsp_core_ihp_lp and dsp_core_asap7_lp, laid out again
# from release 1.4's RTL with the mend and REV 0x30 (base revision 3). Releases 1.0 to
# 1.5 keep their RTL; the levels' layout, sign-off and own checks are release 1.4's and
# 1.5's targets (r14/, r15/), which take their RTL from release 1.6's copy.
#   r16/function.mk   the source copy (build/r16/src), the reset-cut bench case, REV,
#                     mutants of the mended lines
#   r16/review.mk     the design review's register-port reset tests on the mended RTL

include r16/function.mk
include r16/review.mk
