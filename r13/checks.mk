# release 1.3: the own checks of the base's layout (Architecture plan, section 9; design
# review, DR-14 and DR-16), on build/<kit>_r13/<stage>/, the stage given as STAGE
# (eco, the signed-off base, unless told otherwise):
#   make r13-spare-check-asap7 [STAGE=place]   spare cells (checks/spare_cells.py)
#   make r13-rev-check-ihp [STAGE=route_detail] [R13_REV_VALUE=0x11]
#                                              REV ties (checks/rev_ties.py)
# Each writes its report into build/r13/checks_<check>_<kit>_<stage>/ and fails when the
# check fails or cannot run.

R13_CHECK_KITS = asap7 ihp
R13_CHECK_STAGE = $(or $(STAGE),eco)
R13_CHECK_BUILD = $(or $(BUILD),build)

# cell views: the flow's LEFs, and on ASAP7 the SLVT cells too, which a register may be
R13_CHECK_LEFS_asap7 = $(LEFS_asap7) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
R13_CHECK_LEFS_ihp = $(LEFS_ihp)

# REV of the base, and the largest distance in um of a REV tie from its bit's read-data
# register (R13_REV_BOUND_TO=own) or from the nearest of the eight (any): ties placed
# beside the read mux. The bounds were set here before any layout of the base was read,
# and are no figure of the specification. The reading is the nearest of the eight: the
# plan places the 16 ties side by side as one block (Architecture plan, section 9), at
# the centre of the eight registers, so a tie cannot lie beside its own register where
# the registers spread. The first reading, own, failed on the IHP base (bits 2 and 4 at
# 64.7 to 89.1 um from their own registers, every tie within 3.78 um of one of the
# eight); the release 1.3 run record gives both
R13_REV_VALUE ?= 0x10
R13_REV_BOUND_asap7 ?= 10
R13_REV_BOUND_ihp ?= 50
R13_REV_BOUND_TO ?= any

R13_SPARE_CHECKS = $(foreach kit,$(R13_CHECK_KITS),r13-spare-check-$(kit))
R13_REV_CHECKS = $(foreach kit,$(R13_CHECK_KITS),r13-rev-check-$(kit))
.PHONY: $(R13_SPARE_CHECKS) $(R13_REV_CHECKS)

# the layout of the kit ($*) at the stage; another layout folder (the metal-only
# change's, say) may be given as R13_CHECK_LAYOUT, with R13_REV_VALUE=0x11
R13_CHECK_LAYOUT ?= $(R13_CHECK_BUILD)/$*_r13/$(R13_CHECK_STAGE)
# reports by check, kit and stage (or R13_CHECK_TAG, for another layout folder)
R13_CHECK_TAG ?= $(R13_CHECK_STAGE)
R13_SPARE_DIR = $(R13_CHECK_BUILD)/r13/checks_spare_$*_$(R13_CHECK_TAG)
R13_REV_DIR = $(R13_CHECK_BUILD)/r13/checks_rev_$*_$(R13_CHECK_TAG)

# the dont_touch flags come from the database, read by the tool that wrote it
# (LAYOUT_RUN, tools/layout.mk); the placement stage's record names the spares
$(R13_SPARE_CHECKS): r13-spare-check-%:
	mkdir -p $(R13_SPARE_DIR)
	rm -f $(R13_SPARE_DIR)/dont_touch.txt
	ODB=$(R13_CHECK_LAYOUT)/dsp_core.odb OUT=$(R13_SPARE_DIR)/dont_touch.txt PATTERN='spare_*' \
	$(LAYOUT_RUN) r13/checks/dont_touch_dump.tcl > $(R13_SPARE_DIR)/dont_touch.log 2>&1 \
	  || (tail -n 5 $(R13_SPARE_DIR)/dont_touch.log; exit 1)
	$(PYTHON) checks/spare_cells.py --kit $* --plan flow/$*_r13/spares.plan \
	  --record $(R13_CHECK_BUILD)/$*_r13/place/spares.txt --def $(R13_CHECK_LAYOUT)/dsp_core.def \
	  --dont-touch $(R13_SPARE_DIR)/dont_touch.txt $(foreach lef,$(R13_CHECK_LEFS_$*),--lef $(lef)) \
	  > $(R13_SPARE_DIR)/spare_cells.txt; \
	  status=$$?; cat $(R13_SPARE_DIR)/spare_cells.txt; exit $$status

$(R13_REV_CHECKS): r13-rev-check-%:
	mkdir -p $(R13_REV_DIR)
	$(PYTHON) checks/rev_ties.py --kit $* --netlist $(R13_CHECK_LAYOUT)/dsp_core.v \
	  --def $(R13_CHECK_LAYOUT)/dsp_core.def $(foreach lef,$(R13_CHECK_LEFS_$*),--lef $(lef)) \
	  --expect $(R13_REV_VALUE) --bound $(R13_REV_BOUND_$*) --bound-to $(R13_REV_BOUND_TO) \
	  > $(R13_REV_DIR)/rev_ties.txt; \
	  status=$$?; cat $(R13_REV_DIR)/rev_ties.txt; exit $$status
