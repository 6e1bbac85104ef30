# release 1.8: the levels of releases 1.6 and 1.7 laid out again (issue 39), function and
# REV unchanged. Each level must be at least as good as the figures that the project
# stated for it before; these checks compare a layout's figures with those bounds and
# fail where a figure is worse (runs/r18.rst, section 1):
#   make r18-bounds           every check below, each run to its end (make -k)
#   make r18-overflow-LEVEL   the global-route overflow of the level's global-route stage,
#                             the router's own count (checks/route_overflow.py)
#   make r18-drop-asap7-fast  the grade's static drop of each rail, from its sign-off report
# The checks read the layouts and reports and make neither: a missing file fails them.
# The level's sign-off targets run them with their own checks (ci.mk, grade/signoff.mk,
# r14/checks.mk).

# gcell edges over capacity, and the tracks by which they are over, stated before:
# dsp_core_asap7 37 by 38 and dsp_core_ihp 128 by 139 (run closure-3, release 1.0's
# layouts), dsp_core_ihp_lp 185 by 207 (run r14-1), dsp_core_asap7_fast 22 by 22 (run grade-2)
R18_OVERFLOW_asap7 = 37 38
R18_OVERFLOW_ihp = 128 139
R18_OVERFLOW_ihp_lp = 185 207
R18_OVERFLOW_asap7_fast = 22 22
R18_OVERFLOW_LEVELS = asap7 ihp ihp_lp asap7_fast
# the global-route stage's log of each level's layout
R18_ROUTE_LOG_asap7 = $(BUILD)/asap7/route_global/stage.log
R18_ROUTE_LOG_ihp = $(BUILD)/ihp/route_global/stage.log
R18_ROUTE_LOG_ihp_lp = $(or $(R14_LAYOUT),$(BUILD)/ihp_lp)/route_global/stage.log
R18_ROUTE_LOG_asap7_fast = $(BUILD)/asap7_fast/route_global/stage.log

# the grade's drop of each rail, in percent of the supply: VSS no worse than the 1.0767%
# stated before (run grade-2), VDD within the block's share of 1% on ASAP7 (Floorplan and
# clocking, 5.4). drop_per_rail.py rounds the figure to the bound's decimals first
R18_DROP_asap7_fast = VSS=1.0767 VDD=1.0000
R18_SIGNOFF_REPORT_asap7_fast = $(BUILD)/signoff/dsp_core_asap7_fast/report.json

R18_CHECKS = $(foreach level,$(R18_OVERFLOW_LEVELS),r18-overflow-$(subst _,-,$(level))) r18-drop-asap7-fast
.PHONY: r18-bounds $(R18_CHECKS)

r18-bounds:
	$(MAKE) -k $(R18_CHECKS)

define r18_overflow_rule
r18-overflow-$(subst _,-,$(1)):
	$(PYTHON) checks/route_overflow.py $(R18_ROUTE_LOG_$(1)) --level dsp_core_$(1) \
	  --edges $(word 1,$(R18_OVERFLOW_$(1))) --tracks $(word 2,$(R18_OVERFLOW_$(1)))
endef
$(foreach level,$(R18_OVERFLOW_LEVELS),$(eval $(call r18_overflow_rule,$(level))))

# the report must be newer than the routed DEF, so that an earlier run's figures are not read
r18-drop-asap7-fast:
	@test -f $(R18_SIGNOFF_REPORT_asap7_fast) && test $(R18_SIGNOFF_REPORT_asap7_fast) -nt $(BUILD)/asap7_fast/eco/dsp_core.def \
	  || (echo "$@: $(R18_SIGNOFF_REPORT_asap7_fast) is missing or older than $(BUILD)/asap7_fast/eco/dsp_core.def"; exit 1)
	$(PYTHON) checks/drop_per_rail.py $(R18_SIGNOFF_REPORT_asap7_fast) $(foreach bound,$(R18_DROP_asap7_fast),--bound $(bound))

# small copies of the pictures of release 1.8's new layouts (the ECO stage, drawn by the
# layout's make) for the documents; dsp_core_ihp_lp's are written by make r14-doc-images
# (doc/images/ihp_lp.png) and dsp_core_asap7's layout is release 1.7's (asap7_r17.png)
.PHONY: r18-doc-images
r18-doc-images:
	mkdir -p doc/images
	for level in ihp asap7_fast; do \
	  picture=$(BUILD)/$$level/eco/dsp_core.png; \
	  if [ ! -f $$picture ]; then echo "r18-doc-images: $$picture is missing"; exit 1; fi; \
	  convert $$picture -resize $(DOC_IMAGE_WIDTH)x -colors 16 -strip doc/images/$${level}_r18.png || exit 1; \
	done
