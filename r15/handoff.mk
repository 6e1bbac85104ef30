# release 1.5: the hand-off views of the low-power ASAP7 base dsp_core_asap7_lp (issue 25,
# section 7), written and checked as release 1.4's are for its IHP level (r14/signoff.mk),
# and compared with release 1.0's ASAP7 views.
#   make r15-handoff          the views of the level's last stage, written and checked by
#                             handoff.mk (GDS, LEF, Liberty at slow, typical and fast, each
#                             corner's model in a layout session of its own, the netlist,
#                             the extracted wires of each corner, the SDC), then the level's
#                             pin table against release 1.0's
#   make r15-compare-views    the views against release 1.0's ASAP7 views: the abstract
#                             and its pin order must be the same; the timing models' moved
#                             arcs are reported
#   make r15-pin-table        the level's pin table of the integration notes
#                             (doc/integration_pins_asap7_lp.rst), from its routed DEF
# None of these targets runs the layout: make r15-layout first.
#
# Included from r15/r15.mk after r15/layout.mk and r15/checks.mk, whose variables these
# rules read (R15_LAST, R15_SDC, R15_CHECK_ROOT), and after handoff.mk (the Makefile's).

# the stage whose views are handed off: the level's last stage R15_LAST, the signed-off one
# (the power recovery stage, or the ECO stage with RECOVER=0). handoff.mk reads the stage
# named eco of its kit's folder in HANDOFF_BUILD and writes the views beside it: the views
# are made in build/r15/handoff_<stage>, whose asap7_lp/eco is a link to that stage's
# folder of the level, so that nothing is written into the level's layout folders.
# R15_HANDOFF_BUILD may name another such scratch folder, for trials
R15_HANDOFF_STAGE ?= $(R15_LAST)
R15_HANDOFF_BUILD ?= $(BUILD)/r15/handoff_$(R15_HANDOFF_STAGE)

# each view's layout session runs with the timer's joint switching of a gate's inputs off,
# as sign-off's timer times them (r13/flow/run_joint_off.sh, as in releases 1.3 and 1.4).
# The slow and fast libraries are the level's setup's (flow/asap7_lp/setup.tcl); the
# typical corner's are the kit's TT libraries of the five families in both flavours that
# the level may use (LVT, and SLVT on paths that miss a target), ten files, as release
# 1.2's grade takes them (grade/signoff.mk)
R15_HANDOFF_RUN = r13/flow/run_joint_off.sh $(LAYOUT_RUN)
R15_HANDOFF_TYPICAL_LIBS = $(sort $(wildcard \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib* \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*))
R15_HANDOFF_TYPICAL_COUNT = 10
r15_handoff_vars = HANDOFF_KITS=asap7_lp HANDOFF_BUILD=$(R15_HANDOFF_BUILD) \
	LAYOUT_RUN="$(R15_HANDOFF_RUN)" HANDOFF_SCRIPTS="$(HANDOFF_SCRIPTS) r13/flow/run_joint_off.sh" \
	HANDOFF_SDC_asap7_lp=$(R15_SDC) \
	HANDOFF_LYT_asap7_lp=$(HANDOFF_LYT_asap7) \
	HANDOFF_TYPICAL_LIBS_asap7_lp="$(R15_HANDOFF_TYPICAL_LIBS)" \
	HANDOFF_CHECK=$(R15_HANDOFF_BUILD)/asap7_lp/handoff_check

# the level's pin table (doc/integration_pins_asap7_lp.rst), which check-handoff compares
# with the GDS and the LEF; a committed one is kept. It must equal release 1.0's
R15_PIN_TABLE = doc/integration_pins_asap7_lp.rst
R15_RELEASE_PIN_TABLE = doc/integration_pins_asap7.rst

.PHONY: r15-handoff r15-handoff-folder r15-compare-views r15-pin-table r15-pins-table-equal

r15-handoff: r15-handoff-folder $(R15_PIN_TABLE)
	@test -f $(R15_SDC) || (echo "r15-handoff: missing $(R15_SDC) (make r15-layout)"; exit 1)
	@test $(words $(R15_HANDOFF_TYPICAL_LIBS)) -eq $(R15_HANDOFF_TYPICAL_COUNT) \
	  || (echo "r15-handoff: $(words $(R15_HANDOFF_TYPICAL_LIBS)) typical libraries found," \
	    "$(R15_HANDOFF_TYPICAL_COUNT) expected"; exit 1)
	$(MAKE) -f $(R15_TOP_MAKEFILE) handoff check-handoff $(r15_handoff_vars)
	$(MAKE) -f $(R15_TOP_MAKEFILE) r15-pins-table-equal

# the link of the scratch folder to the stage handed off; a folder that is no link is
# never replaced
r15-handoff-folder:
	@test -d $(R15_CHECK_ROOT)/$(R15_HANDOFF_STAGE) \
	  || (echo "r15-handoff: missing $(R15_CHECK_ROOT)/$(R15_HANDOFF_STAGE) (make r15-layout)"; exit 1)
	@if [ -e $(R15_HANDOFF_BUILD)/asap7_lp/eco ] && [ ! -L $(R15_HANDOFF_BUILD)/asap7_lp/eco ]; then \
	  echo "r15-handoff: $(R15_HANDOFF_BUILD)/asap7_lp/eco is a folder, not a link: give another R15_HANDOFF_BUILD"; \
	  exit 1; \
	fi
	mkdir -p $(R15_HANDOFF_BUILD)/asap7_lp
	ln -sfn $(abspath $(R15_CHECK_ROOT)/$(R15_HANDOFF_STAGE)) $(R15_HANDOFF_BUILD)/asap7_lp/eco
	@echo "r15-handoff: $(R15_HANDOFF_BUILD)/asap7_lp/eco is a link to $(R15_CHECK_ROOT)/$(R15_HANDOFF_STAGE)"

# the table from the level's routed DEF by handoff.mk's pin-table rule, which reads the
# ECO stage of the kit's folder, here the level's own ECO stage (build/asap7_lp/eco, the
# routed stage before the power recovery, which moves no pin: r15-pins-equal compares the
# last stage's DEF with release 1.0's); give HANDOFF_RUN="name" when it is written from a
# recorded run
r15-pin-table:
	$(MAKE) -f $(R15_TOP_MAKEFILE) pin-table-asap7_lp $(r15_handoff_vars) HANDOFF_BUILD=$(BUILD)

$(R15_PIN_TABLE):
	$(MAKE) -f $(R15_TOP_MAKEFILE) r15-pin-table

# the level's pin table equal to release 1.0's, apart from their header lines
r15-pins-table-equal: $(R15_PIN_TABLE) checks/pin_tables_equal.py
	$(PYTHON) checks/pin_tables_equal.py $(R15_RELEASE_PIN_TABLE) $(R15_PIN_TABLE)

# release 1.0's views of the ASAP7 macro against the level's (checks/compare_views.py):
# the abstract and its pin order must be the same; the timing models' moved arcs are
# reported. Its --kit names the views in the report only
r15-compare-views: checks/compare_views.py checks/handoff_lef.py checks/liberty_file.py checks/pin_order.py
	@test -f $(R15_HANDOFF_BUILD)/asap7_lp/handoff/dsp_core.lef \
	  || (echo "r15-compare-views: missing $(R15_HANDOFF_BUILD)/asap7_lp/handoff/dsp_core.lef (make r15-handoff)"; exit 1)
	$(PYTHON) checks/compare_views.py --kit asap7_lp --old $(BUILD)/asap7/handoff \
	  --new $(R15_HANDOFF_BUILD)/asap7_lp/handoff --corners slow fast \
	  --report $(R15_HANDOFF_BUILD)/asap7_lp/handoff/compare_views.txt \
	  > $(R15_HANDOFF_BUILD)/asap7_lp/handoff/compare_views.log \
	  || (tail -n 20 $(R15_HANDOFF_BUILD)/asap7_lp/handoff/compare_views.log; exit 1)
	grep -v "^  " $(R15_HANDOFF_BUILD)/asap7_lp/handoff/compare_views.txt
