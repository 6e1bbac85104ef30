# release 1.4: sign-off of the low-power IHP base (level dsp_core_ihp_lp; issue 21,
# sections 4 and 6), its own checks (r14/checks.mk) and its hand-off views, checked and
# compared with release 1.0's, as release 1.3 does for its bases (r13/signoff.mk).
#   make r14-signoff          the layout (make r14-layout, r14/layout.mk), then the level's
#                             sign-off, the own checks, the hand-off views and their
#                             comparison with release 1.0's, each run to its end and
#                             each failure reported (make -k)
#   make r14-signoff-level    sign-off of the level, with $(R14_SIGNOFF_FLAGS)
#   make r14-own-checks       the own checks on the layout of STAGE (eco by default)
#   make r14-handoff          the hand-off views, written and checked by handoff.mk
#   make r14-compare-views    the views against release 1.0's (the abstract and its pin
#                             order must be the same; the timing models' moved arcs are
#                             reported)
#   make r14-pin-table        the level's pin table of the integration notes
#                             (doc/integration_pins_ihp_lp.rst), from its routed DEF
# None of these targets but r14-signoff runs the layout.
#
# Include after r14/layout.mk, r14/function.mk, r13/r13.mk and handoff.mk (whose
# variables these rules read); this file includes r14/checks.mk.

include r14/checks.mk

R14_CONFIG = signoff/dsp_core_ihp_lp.toml
# the stage whose views are handed off: the level's last stage R14_LAST (r14/layout.mk),
# the signed-off one: the power recovery stage, as the level's configuration reads it. handoff.mk reads the stage of its kit named
# eco from HANDOFF_BUILD and writes the views beside it: for another stage, the views are
# made in build/r14/handoff_<stage>, whose ihp_lp/eco is a link to that stage's folder.
# R14_HANDOFF_BUILD may name another such scratch folder, for trials
R14_HANDOFF_STAGE ?= $(R14_LAST)
R14_HANDOFF_BUILD ?= $(if $(filter eco,$(R14_HANDOFF_STAGE)),$(BUILD),$(BUILD)/r14/handoff_$(R14_HANDOFF_STAGE))

.PHONY: r14-signoff r14-signoff-level r14-handoff r14-compare-views r14-pin-table r14-pins-table-equal

# the layout, then every part to its end, one sign-off at a time
r14-signoff: r14-layout
	$(MAKE) -f $(R14_TOP_MAKEFILE) -k r14-signoff-level r14-own-checks r14-handoff r14-compare-views

# R14_SIGNOFF_FLAGS adds flags to the level's run: the release run gives --release, so
# that the level is judged at the release bars in its one run
R14_SIGNOFF_FLAGS ?=
r14-signoff-level:
	signoff run $(R14_CONFIG) -j 8 $(R14_SIGNOFF_FLAGS)

# ---- the hand-off views ----------------------------------------------------------------
# written and checked by the release's handoff.mk for the kit name ihp_lp: its rules read
# flow/ihp_lp/setup.tcl and the ECO stage's files in build/ihp_lp/eco, and write
# build/ihp_lp/handoff: GDS, LEF, Liberty at slow, typical and fast (each corner's timing
# model in a layout session of its own, from the level's constraints without their
# set_driving_cell lines: flow/stages/timing_model.tcl), the netlist, the extracted
# wires of each corner and the SDC. As in release 1.3, each view's layout session runs
# with the timer's joint switching of a gate's inputs off, as sign-off's timer times them
# (r13/flow/run_joint_off.sh). The level's constraints are release 1.1's with the
# crossing of XERR's clear (R14_SDC of r14/layout.mk); its typical library is the IHP
# typical library, as the 1.3 base's
R14_HANDOFF_RUN = r13/flow/run_joint_off.sh $(LAYOUT_RUN)
r14_handoff_vars = HANDOFF_KITS=ihp_lp HANDOFF_BUILD=$(R14_HANDOFF_BUILD) \
	LAYOUT_RUN="$(R14_HANDOFF_RUN)" HANDOFF_SCRIPTS="$(HANDOFF_SCRIPTS) r13/flow/run_joint_off.sh" \
	HANDOFF_SDC_ihp_lp=$(R14_SDC) \
	HANDOFF_LYT_ihp_lp=$(HANDOFF_LYT_ihp) \
	HANDOFF_TYPICAL_LIBS_ihp_lp="$(HANDOFF_TYPICAL_LIBS_ihp)" \
	HANDOFF_CHECK=$(R14_HANDOFF_BUILD)/ihp_lp/handoff_check

# the level's pin table (doc/integration_pins_ihp_lp.rst), which check-handoff compares
# with the GDS and the LEF; a committed one is kept. It must equal release 1.0's
R14_PIN_TABLE = doc/integration_pins_ihp_lp.rst
R14_RELEASE_PIN_TABLE = doc/integration_pins_ihp.rst

# the views do not run the layout: make r14-layout first
r14-handoff: r14-handoff-folder $(R14_PIN_TABLE) $(R14_SDC)
	@test $(words $(HANDOFF_TYPICAL_LIBS_ihp)) -eq 1 \
	  || (echo "r14-handoff: $(words $(HANDOFF_TYPICAL_LIBS_ihp)) typical libraries found, 1 expected"; exit 1)
	$(MAKE) -f $(R14_TOP_MAKEFILE) handoff check-handoff $(r14_handoff_vars)
	$(MAKE) -f $(R14_TOP_MAKEFILE) r14-pins-table-equal

# the link of a scratch folder to the stage handed off, where that is not the level's own
# ECO stage folder
.PHONY: r14-handoff-folder
r14-handoff-folder:
	@if [ "$(abspath $(R14_HANDOFF_BUILD)/ihp_lp/eco)" != "$(abspath $(R14_CHECK_ROOT)/$(R14_HANDOFF_STAGE))" ]; then \
	  if [ -e $(R14_HANDOFF_BUILD)/ihp_lp/eco ] && [ ! -L $(R14_HANDOFF_BUILD)/ihp_lp/eco ]; then \
	    echo "r14-handoff: $(R14_HANDOFF_BUILD)/ihp_lp/eco is a stage folder, not a link: give another R14_HANDOFF_BUILD"; \
	    exit 1; \
	  fi; \
	  mkdir -p $(R14_HANDOFF_BUILD)/ihp_lp && \
	  ln -sfn $(abspath $(R14_CHECK_ROOT)/$(R14_HANDOFF_STAGE)) $(R14_HANDOFF_BUILD)/ihp_lp/eco && \
	  echo "r14-handoff: $(R14_HANDOFF_BUILD)/ihp_lp/eco is a link to $(R14_CHECK_ROOT)/$(R14_HANDOFF_STAGE)"; \
	fi

# the table from the level's routed DEF, by handoff.mk's pin-table rule; give
# HANDOFF_RUN="name" when it is written from a recorded run
r14-pin-table:
	$(MAKE) -f $(R14_TOP_MAKEFILE) pin-table-ihp_lp $(r14_handoff_vars)

$(R14_PIN_TABLE): | r14-handoff-folder
	$(MAKE) -f $(R14_TOP_MAKEFILE) r14-pin-table

# the level's pin table equal to release 1.0's, apart from their header lines
r14-pins-table-equal: $(R14_PIN_TABLE) checks/pin_tables_equal.py
	$(PYTHON) checks/pin_tables_equal.py $(R14_RELEASE_PIN_TABLE) $(R14_PIN_TABLE)

# release 1.0's views of the IHP macro against the level's (checks/compare_views.py): the
# abstract and its pin order must be the same; the timing models' moved arcs are reported.
# Its --kit names the views in the report only
r14-compare-views: checks/compare_views.py checks/handoff_lef.py checks/liberty_file.py checks/pin_order.py
	$(PYTHON) checks/compare_views.py --kit ihp_lp --old $(BUILD)/ihp/handoff \
	  --new $(R14_HANDOFF_BUILD)/ihp_lp/handoff --corners slow fast \
	  --report $(R14_HANDOFF_BUILD)/ihp_lp/handoff/compare_views.txt \
	  > $(R14_HANDOFF_BUILD)/ihp_lp/handoff/compare_views.log \
	  || (tail -n 20 $(R14_HANDOFF_BUILD)/ihp_lp/handoff/compare_views.log; exit 1)
	grep -v "^  " $(R14_HANDOFF_BUILD)/ihp_lp/handoff/compare_views.txt
