# release 1.5: sign-off of the low-power ASAP7 base (level dsp_core_asap7_lp; Architecture
# plan, section 11), its own checks (r15/checks.mk) and its hand-off views, checked and
# compared with release 1.0's (r15/handoff.mk), as release 1.4 does for its IHP level
# (r14/signoff.mk).
#   make r15-signoff          the layout (make r15-layout, r15/layout.mk), then the level's
#                             sign-off, the own checks, the hand-off views and their
#                             comparison with release 1.0's, each run to its end and
#                             each failure reported (make -k)
#   make r15-signoff-level    sign-off of the level, with $(R15_SIGNOFF_FLAGS)
# None of these targets but r15-signoff runs the layout. The own checks and hand-off
# targets are in r15/checks.mk and r15/handoff.mk, included by r15/r15.mk after this file.

R15_CONFIG = signoff/dsp_core_asap7_lp.toml

.PHONY: r15-signoff r15-signoff-level

# the layout, then every part to its end, one sign-off at a time
r15-signoff: r15-layout
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k r15-signoff-level r15-own-checks r15-handoff r15-compare-views

# R15_SIGNOFF_FLAGS adds flags to the level's run: the release run gives --release, so
# that the level is judged at the release bars in its one run
R15_SIGNOFF_FLAGS ?=
r15-signoff-level:
	signoff run $(R15_CONFIG) -j 8 $(R15_SIGNOFF_FLAGS)
