# release 1.2: the ASAP7 speed grade at 1,105.92 MHz, level dsp_core_asap7_fast, built in
# full from synthesis to GDS with the project's flow. Its function is release 1.1's with
# release 1.7's register port reset mend and REV 0x40 (the patched copy build/r17/fast/src
# that make r17-src builds, r17/r17.mk); its setup, floorplan, clock, ECO and Vt files
# are in flow/asap7_fast and its constraints in constraints/asap7_fast. The flow's folders
# of the grade are build/asap7_fast/<stage>, as those of the kits.
#   make grade-place     synthesis, floorplan and placement (CI runs this)
#   make grade-layout    every stage to the ECO stage, its GDS and picture
#   make grade-signoff   sign-off of the level, the own checks on its routed netlist, the
#                        hand-off views, checked and compared with release 1.0's

GRADE = asap7_fast
GRADE_BUILD = $(BUILD)/$(GRADE)
GRADE_STAGES = floorplan place vt cts route_global route_detail fill final eco

# the grade's constraints, views, pictures and GDS, as the release's ASAP7 ones with the
# super-low Vt cells beside the low Vt ones
SDC_asap7_fast = constraints/asap7_fast/flow.sdc
LEFS_asap7_fast = $(LEFS_asap7) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SCALE_asap7_fast = $(SCALE_asap7)
LYT_asap7_fast = $(LYT_asap7)
CELL_GDS_asap7_fast = $(CELL_GDS_asap7) $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
STRAP_WIDTH_asap7_fast = $(STRAP_WIDTH_asap7)

.PHONY: grade-synth grade-place grade-layout

# the grade's thread count, pinned so that its runs repeat exactly: synthesis and every
# layout stage of the grade run on 8 threads, whatever the make's own settings (private:
# the release's stages that the floorplan reads keep theirs)
GRADE_THREADS = 8

# synthesis of the patched RTL at the grade's clock, in low Vt cells alone (the
# release's synthesis libraries), with the grade's constraints
grade-synth: $(BUILD)/r17/fast/src/stamp
	$(MAKE) synth KIT=asap7 SYNTH_DIR=$(GRADE_BUILD)/synth DESIGN_JSON=designs/dsp_core_$(GRADE).json \
	  SYNTH_SDC=$(SDC_$(GRADE)) SYNTH_THREADS=$(GRADE_THREADS)

# the netlist's rule is the synthesis makefile's, run by the target above in a make of
# its own (in which this rule is not made, as the synthesis folder is its own); the
# stages hash the netlist's content, so an unchanged netlist leaves them as they are
ifneq ($(SYNTH_DIR),$(GRADE_BUILD)/synth)
$(GRADE_BUILD)/synth/dsp_core.v: FORCE
	$(MAKE) grade-synth
endif

# each stage restarts from the database of the stage before it; the Vt stage comes
# between placement and the tree
grade_previous_floorplan = $(GRADE_BUILD)/synth/dsp_core.v
grade_previous_place = $(GRADE_BUILD)/floorplan/dsp_core.odb
grade_previous_vt = $(GRADE_BUILD)/place/dsp_core.odb
grade_previous_cts = $(GRADE_BUILD)/vt/dsp_core.odb
grade_previous_route_global = $(GRADE_BUILD)/cts/dsp_core.odb
grade_previous_route_detail = $(GRADE_BUILD)/route_global/dsp_core.odb
grade_previous_fill = $(GRADE_BUILD)/route_detail/dsp_core.odb
grade_previous_final = $(GRADE_BUILD)/fill/dsp_core.odb
grade_previous_eco = $(GRADE_BUILD)/final/dsp_core.odb

# the release's stage rules (Makefile), for the grade's folder
$(foreach stage,$(GRADE_STAGES),$(eval $(call stage_rules,$(GRADE),$(stage),$(grade_previous_$(stage)))))
$(foreach stage,final eco,$(eval $(call gds_rules,$(GRADE),$(stage))))
$(foreach stage,$(GRADE_STAGES),$(eval $(GRADE_BUILD)/$(stage)/dsp_core.odb: private LAYOUT_THREADS = $(GRADE_THREADS)))
$(eval $(call congestion_rules,$(GRADE)))

# every stage also reads the Vt plan, which the setup file sources, and the Vt stage its
# script; the floorplan runs the release's floorplan file and takes release 1.0's pins
# and fences from its floorplan stage, whose DEF it names
$(foreach stage,$(GRADE_STAGES),$(eval $(GRADE_BUILD)/$(stage)/inputs.sha256: flow/$(GRADE)/vt.tcl))
$(GRADE_BUILD)/vt/inputs.sha256: flow/stages/vt.tcl
$(GRADE_BUILD)/floorplan/inputs.sha256: flow/asap7/floorplan.tcl r14/flow/pass_grid.tcl $(BUILD)/asap7/floorplan/dsp_core.def
$(GRADE_BUILD)/floorplan/dsp_core.odb: export RELEASE_FLOORPLAN_DEF = $(BUILD)/asap7/floorplan/dsp_core.def
$(BUILD)/asap7/floorplan/dsp_core.def: $(BUILD)/asap7/floorplan/dsp_core.odb

grade-place: $(GRADE_BUILD)/place/dsp_core.odb $(GRADE_BUILD)/place/dsp_core.png
grade-layout: $(GRADE_BUILD)/eco/dsp_core.odb $(GRADE_BUILD)/eco/dsp_core.gds $(GRADE_BUILD)/eco/dsp_core.png \
	$(GRADE_BUILD)/eco/dsp_core_vt.png

# sign-off, own checks and hand-off views of the grade
include grade/signoff.mk

# Vt pictures of the grade (flow/stages/image_vt.py): the cells of the Vt and ECO stages
# coloured by flavour, SLVT in red over LVT in grey, with their counts and SLVT share
$(GRADE_BUILD)/vt/dsp_core_vt.png $(GRADE_BUILD)/eco/dsp_core_vt.png: $(GRADE_BUILD)/%/dsp_core_vt.png: $(GRADE_BUILD)/%/dsp_core.odb flow/stages/image_vt.py
	LYT=$(LYT_asap7_fast) LEFS="$(LEFS_asap7_fast)" DEF=$(GRADE_BUILD)/$*/dsp_core.def IMAGE=$@ SCALE=$(SCALE_asap7_fast) \
	klayout -zz -r flow/stages/image_vt.py > $(GRADE_BUILD)/$*/image_vt.log 2>&1 || (tail -n 5 $(GRADE_BUILD)/$*/image_vt.log; exit 1)

# the grade's start (run record of the grade, section 2): release 1.0's routed layout
# timed at the grade's clock, before any change
.PHONY: grade-start
grade-start: $(BUILD)/asap7/eco/dsp_core.odb grade/start_timing.tcl $(SDC_$(GRADE))
	mkdir -p $(GRADE_BUILD)/start
	KIT=asap7 RELEASE=$(BUILD)/asap7/eco SDC=$(SDC_$(GRADE)) \
	REPORTS=$(GRADE_BUILD)/start RESULTS=$(GRADE_BUILD)/start \
	$(LAYOUT_RUN) grade/start_timing.tcl > $(GRADE_BUILD)/start/start.log 2>&1 \
	  || (tail -n 20 $(GRADE_BUILD)/start/start.log; exit 1)
	cat $(GRADE_BUILD)/start/timing.txt
