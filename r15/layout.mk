# release 1.5: the layout of the low-power ASAP7 base, level dsp_core_asap7_lp (Architecture
# plan, section 11), built in full from synthesis to GDS with the project's flow at
# 983.04 MHz, as release 1.4's IHP level is (r14/layout.mk, whose rules this file repeats
# for the ASAP7 kit): release 1.0's outline, pins, pin order and fences
# (r14/flow/release_floorplan.tcl), every rail of the pass-through columns joined to each
# strap of its net there (r14/flow/pass_grid.tcl, with the level's halo), the spare islands
# of release 1.3's ASAP7 plan, each with a clock gate (flow/asap7_lp/spares.plan, placed by
# r15/flow/place.tcl and r14/flow/spares.tcl) and the revision ties, and the power recovery stage (r15/flow/recover.tcl).
# The level's setup, floorplan, clock and ECO files are flow/asap7_lp; its folders
# $(R15_LAYOUT)/<stage>, build/asap7_lp/<stage> unless told otherwise.
#   make r15-synth     synthesis of the level's RTL
#   make r15-place     synthesis, floorplan and placement (CI runs this)
#   make r15-layout    every stage to the power recovery stage (to the ECO stage with
#                      RECOVER=0), the GDS and pictures of the last
# Included from r15/r15.mk after the Makefile's own rules and r13/r13.mk, whose
# variables it reads (BUILD, FLOW_LIBRARY, LAYOUT_TOOL_VERSION, LAYOUT_NET_LAYERS, ECO1,
# LEFS_asap7, LYT_asap7, CELL_GDS_asap7, SCALE_asap7, STRAP_WIDTH_asap7, PYTHON).
#
# The RTL is release 1.6's, build/r16/src/rtl (release 1.4's with the register port's
# reset mend and REV 0x30), made by make r16-src (r16/function.mk).
# R15_RTL_DIR names another folder of the same files.
#
# Flow knobs: the power knobs of flow/asap7_lp/clock.tcl and setup.tcl and the grid's of
# flow/asap7_lp/floorplan.tcl take their defaults there; a make variable of the same name
# gives another value for a trial (each is hashed with the inputs of the stages that
# read it), best with R15_LAYOUT set to a folder of its own:
#   LP_SETUP_MARGIN LP_HOLD_MARGIN                 repair margins of the tree stage (ps)
#   LP_CTS_ROOT_BUF LP_CTS_BUF_LIST LP_CTS_CLUSTER_SIZE LP_CTS_CLUSTER_DIAMETER
#   LP_CTS_MAX_SKEW LP_CTS_MAX_SLEW                the clock tree
#   LP_CLOCK_GATE_PLACES                           list of clock gates placed before the tree
#   RECOVER (0 or 1) LP_RECOVER_PERCENT LP_RECOVER_SETUP_FLOOR LP_RECOVER_HOLD_FLOOR
#   LP_RECOVER_DOWN_GUARD LP_RECOVER_BUFFER_GUARD LP_RECOVER_HOLD_GUARD
#   LP_RECOVER_REMOVE_BUFFERS LP_RECOVER_BUFFER_LIMIT     the power recovery stage
#   LP_GRID_PASS_STACKS LP_GRID_PASS_HALO          the grid at the pass-through columns
# For example:
#   make r15-layout R15_LAYOUT=build/asap7_lp_skew LP_CTS_MAX_SKEW=40

R15_LAYOUT ?= $(BUILD)/asap7_lp
R15_RTL_DIR ?= $(BUILD)/r16/src/rtl
R15_RTL_STAMP = $(dir $(patsubst %/,%,$(R15_RTL_DIR)))stamp
R15_THREADS = 8
R15_LAYOUT_DESIGN = designs/dsp_core_asap7_lp.json
# the release's constraints with release 1.1's counter crossing, as the 1.3 base's, and
# the crossing of XERR's clear (flow/asap7_lp/crossing.sdc), for layout and synthesis
R15_SDC = $(R15_LAYOUT)/flow.sdc
R15_SYNTH_SDC = $(R15_LAYOUT)/synth.sdc
# the spare plan: release 1.3's ASAP7 plan with a clock gate per island
# (flow/asap7_lp/spares.plan; design review, DR-24); release 1.3's plan as it is,
# flow/asap7_lp/spares_ungated.plan, is a trial that the level does not take
R15_SPARE_PLAN ?= flow/asap7_lp/spares.plan
# release 1.0's floorplan DEF, whose outline, pins and fences the level takes: a release
# file, hashed with the floorplan's inputs but not made here (make asap7-floorplan or the
# release 1.0 layout makes it), so that the level's make does not run release 1.0's
R15_RELEASE_DEF = $(BUILD)/asap7/floorplan/dsp_core.def

# the power recovery stage (downsizing and buffer removal on the slack above the kept
# margins, r15/flow/recover.tcl) is the level's last stage; RECOVER=0 ends the layout at
# the ECO stage, for a trial
RECOVER ?= 1
LP_RECOVER = $(RECOVER)
R15_LAST = $(if $(filter 1,$(RECOVER)),recover,eco)

# the design file's RTL list, taken from R15_RTL_DIR
R15_SYNTH_FILES = $(subst build/r16/src/rtl,$(patsubst %/,%,$(R15_RTL_DIR)),$(shell $(PYTHON) tools/design_files.py $(R15_LAYOUT_DESIGN)))

# knobs by the stage that reads them
R15_KNOBS_floorplan = LP_GRID_PASS_STACKS LP_GRID_PASS_HALO
R15_KNOBS_cts = LP_SETUP_MARGIN LP_HOLD_MARGIN LP_CTS_ROOT_BUF LP_CTS_BUF_LIST LP_CTS_CLUSTER_SIZE \
	LP_CTS_CLUSTER_DIAMETER LP_CTS_MAX_SKEW LP_CTS_MAX_SLEW LP_CLOCK_GATE_PLACES
R15_KNOBS_route_global = LP_SETUP_MARGIN LP_HOLD_MARGIN
R15_KNOBS_recover = LP_RECOVER LP_RECOVER_PERCENT LP_RECOVER_SETUP_FLOOR LP_RECOVER_HOLD_FLOOR \
	LP_RECOVER_DOWN_GUARD LP_RECOVER_BUFFER_GUARD LP_RECOVER_HOLD_GUARD \
	LP_RECOVER_REMOVE_BUFFERS LP_RECOVER_BUFFER_LIMIT
R15_ALL_KNOBS = $(sort $(foreach stage,floorplan cts route_global recover,$(R15_KNOBS_$(stage))))
# every knob goes to every stage's session, so that a stage that sources a knob's file
# for another purpose (the global-route stage sources clock.tcl) reads the same values
r15_knob_env = $(foreach knob,$(R15_ALL_KNOBS),$(if $($(knob)),$(knob)="$($(knob))"))

# the level's settings and the kit's, which every stage reads (flow/lib/load.tcl)
R15_SETTINGS = flow/asap7_lp/setup.tcl flow/asap7/setup.tcl
# the clock file and the kit's, which the tree and global-route stages read
R15_CLOCK_FILES = flow/asap7_lp/clock.tcl flow/asap7/clock.tcl r15/flow/clock_gates.tcl
# each stage's script and the files that it reads besides the settings
R15_SCRIPT_floorplan = flow/stages/floorplan.tcl
R15_INPUTS_floorplan = flow/asap7_lp/floorplan.tcl r14/flow/release_floorplan.tcl r14/flow/pass_grid.tcl \
	flow/asap7/floorplan.tcl
R15_SCRIPT_place = r15/flow/place.tcl
R15_INPUTS_place = r14/flow/spares.tcl r15/flow/reset_net.tcl $(R15_SPARE_PLAN)
R15_SCRIPT_cts = flow/stages/cts.tcl
R15_INPUTS_cts = $(R15_CLOCK_FILES) $(or $(LP_CLOCK_GATE_PLACES),flow/asap7_lp/clock_gate_places.txt)
R15_SCRIPT_route_global = flow/stages/route_global.tcl
R15_INPUTS_route_global = $(R15_CLOCK_FILES)
R15_SCRIPT_route_detail = flow/stages/route_detail.tcl
R15_SCRIPT_fill = flow/stages/fill.tcl
R15_SCRIPT_final = flow/stages/final.tcl
R15_SCRIPT_eco = flow/stages/eco.tcl
R15_INPUTS_eco = flow/asap7_lp/eco.tcl flow/asap7/eco.tcl
R15_SCRIPT_recover = r15/flow/recover.tcl
R15_INPUTS_recover = r14/flow/eco_round.tcl

R15_STAGES = floorplan place cts route_global route_detail fill final eco recover
r15_previous_floorplan = $(R15_LAYOUT)/synth/dsp_core.v
r15_previous_place = $(R15_LAYOUT)/floorplan/dsp_core.odb
r15_previous_cts = $(R15_LAYOUT)/place/dsp_core.odb
r15_previous_route_global = $(R15_LAYOUT)/cts/dsp_core.odb
r15_previous_route_detail = $(R15_LAYOUT)/route_global/dsp_core.odb
r15_previous_fill = $(R15_LAYOUT)/route_detail/dsp_core.odb
r15_previous_final = $(R15_LAYOUT)/fill/dsp_core.odb
r15_previous_eco = $(R15_LAYOUT)/final/dsp_core.odb
r15_previous_recover = $(R15_LAYOUT)/eco/dsp_core.odb

.PHONY: r15-synth r15-place r15-layout r15-pictures

$(R15_LAYOUT)/flow.sdc: $(ECO1)/asap7/flow.sdc flow/asap7_lp/crossing.sdc
	mkdir -p $(@D)
	cat $^ > $@

$(R15_LAYOUT)/synth.sdc: $(ECO1)/asap7/synth.sdc flow/asap7_lp/crossing.sdc
	mkdir -p $(@D)
	cat $^ > $@

# synthesis of the level's RTL with the release's script, at the kit's clock, with the
# synthesis constraints of release 1.1's ECO, as the 1.3 base's
# (the synthesis makefile's rule, tools/tools.mk, in a make of its own)
r15_synth = $(MAKE) synth KIT=asap7 SYNTH_DIR=$(R15_LAYOUT)/synth DESIGN_JSON=$(R15_LAYOUT_DESIGN) \
	  SYNTH_FILES="$(R15_SYNTH_FILES)" SYNTH_SDC=$(R15_SYNTH_SDC) SYNTH_THREADS=$(R15_THREADS)
r15-synth: $(R15_RTL_STAMP) $(R15_SYNTH_SDC)
	$(r15_synth)

# the netlist's rule is the synthesis makefile's, run as above
ifeq ($(filter $(R15_LAYOUT)/synth,$(SYNTH_DIR)),)
$(R15_LAYOUT)/synth/dsp_core.v: $(R15_RTL_STAMP) $(R15_SYNTH_SDC) FORCE
	$(r15_synth)
endif

# a stage runs again only when the content of its inputs or a knob that it reads
# changes: the hash file is rewritten only when the sums differ. Each stage restarts from
# the database of the stage before it, and writes its wall time in seconds beside it
define r15_stage_rules
$(R15_LAYOUT)/$(1)/inputs.sha256: $(r15_previous_$(1)) $(R15_SDC) $(FLOW_LIBRARY) $(R15_SETTINGS) \
		$(R15_SCRIPT_$(1)) $(R15_INPUTS_$(1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@$(if $(filter floorplan,$(1)),sha256sum $(R15_RELEASE_DEF) >> $$@.new,true)
	@echo "knobs: $(foreach knob,$(R15_KNOBS_$(1)),$(knob)=$$($(knob)))" >> $$@.new
	@$$(LAYOUT_TOOL_VERSION) >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(R15_LAYOUT)/$(1)/dsp_core.odb: $(R15_LAYOUT)/$(1)/inputs.sha256
	@start=$$$$(date +%s); \
	KIT=asap7_lp \
	NETLIST=$(R15_LAYOUT)/synth/dsp_core.v \
	PREVIOUS=$(r15_previous_$(1)) \
	SDC=$(R15_SDC) \
	RELEASE_FLOORPLAN_DEF=$(R15_RELEASE_DEF) \
	SPARE_PLAN=$(R15_SPARE_PLAN) \
	REPORTS=$(R15_LAYOUT)/$(1) \
	RESULTS=$(R15_LAYOUT)/$(1) \
	NET_LAYERS_COMMAND="$$(LAYOUT_NET_LAYERS)" \
	$$(r15_knob_env) \
	$$(LAYPNR) -threads $(R15_THREADS) -no_splash -exit $(R15_SCRIPT_$(1)) > $(R15_LAYOUT)/$(1)/stage.log 2>&1 \
	  || { tail -n 20 $(R15_LAYOUT)/$(1)/stage.log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start ))" > $(R15_LAYOUT)/$(1)/stage_seconds.txt; \
	cat $(R15_LAYOUT)/$(1)/stage_seconds.txt
endef
$(foreach stage,$(R15_STAGES),$(eval $(call r15_stage_rules,$(stage))))

# GDS, pictures and the congestion map, by the release's scripts
$(R15_LAYOUT)/%/dsp_core.gds: $(R15_LAYOUT)/%/dsp_core.odb flow/stages/gds.py
	LYT=$(LYT_asap7) LEFS="$(LEFS_asap7)" CELL_GDS="$(CELL_GDS_asap7)" DEF=$(R15_LAYOUT)/$*/dsp_core.def GDS=$@ \
	klayout -zz -r flow/stages/gds.py > $(R15_LAYOUT)/$*/gds.log 2>&1 || (tail -n 5 $(R15_LAYOUT)/$*/gds.log; exit 1)

$(R15_LAYOUT)/%/dsp_core.png: $(R15_LAYOUT)/%/dsp_core.odb flow/stages/image.py
	LYT=$(LYT_asap7) LEFS="$(LEFS_asap7)" DEF=$(R15_LAYOUT)/$*/dsp_core.def IMAGE=$@ SCALE=$(SCALE_asap7) \
	klayout -zz -r flow/stages/image.py > $(R15_LAYOUT)/$*/image.log 2>&1 || (tail -n 5 $(R15_LAYOUT)/$*/image.log; exit 1)

# the level with its spare cells and revision ties marked (release 1.3's script)
$(R15_LAYOUT)/%/dsp_core_spares.png: $(R15_LAYOUT)/%/dsp_core.odb r13/flow/image_spares.py
	LYT=$(LYT_asap7) LEFS="$(LEFS_asap7)" DEF=$(R15_LAYOUT)/$*/dsp_core.def IMAGE=$@ SCALE=$(SCALE_asap7) \
	klayout -zz -r r13/flow/image_spares.py > $(R15_LAYOUT)/$*/image_spares.log 2>&1 \
	  || (tail -n 5 $(R15_LAYOUT)/$*/image_spares.log; exit 1)

$(R15_LAYOUT)/route_global/congestion.png: $(R15_LAYOUT)/route_global/dsp_core.odb flow/stages/congestion_map.py
	$(PYTHON) flow/stages/congestion_map.py \
	  --report $(R15_LAYOUT)/route_global/congestion.rpt \
	  --plan $(R15_LAYOUT)/floorplan/plan.txt \
	  --floorplan $(R15_LAYOUT)/floorplan/floorplan.txt \
	  --feeds $(R15_LAYOUT)/floorplan/supply_feeds.txt \
	  --strap-width $(STRAP_WIDTH_asap7) \
	  --png $@ \
	  --summary $(R15_LAYOUT)/route_global/congestion_summary.txt

r15-place: $(R15_LAYOUT)/place/dsp_core.odb $(R15_LAYOUT)/place/dsp_core.png
r15-layout: $(R15_LAYOUT)/$(R15_LAST)/dsp_core.odb $(R15_LAYOUT)/$(R15_LAST)/dsp_core.gds r15-pictures
r15-pictures: $(R15_LAYOUT)/place/dsp_core.png $(R15_LAYOUT)/$(R15_LAST)/dsp_core.png \
	$(R15_LAYOUT)/$(R15_LAST)/dsp_core_spares.png $(R15_LAYOUT)/route_global/congestion.png


# ---- power density maps of the release 1.3 base and the level ----------------------------
# release 1.4's script (r14/power/density_map.py) on ASAP7: each routed DEF with the power
# by instance of a sign-off run on the workload (the base: the whole-run power run of
# r15/power.mk, build/r15/power/r13_whole, which equals run release-1.3; the level: its
# sign-off), bins of 2 um drawn 5 pixels wide, both maps white at 12 W/mm2 so that they compare. The pictures
# go to doc/images (make r15-density-maps; committed with this rule as their generator)
R15_DENSITY_BASE_DEF ?= $(BUILD)/asap7_r13/eco/dsp_core.def
R15_DENSITY_BASE_RUN ?= $(BUILD)/r15/power/r13_whole
R15_DENSITY_LEVEL_RUN ?= $(BUILD)/signoff/dsp_core_asap7_lp
R15_DENSITY_OPTIONS = --bin 2 --scale-max 12 --pixels 5
.PHONY: r15-density-maps
r15-density-maps:
	$(PYTHON) r14/power/density_map.py --def $(R15_DENSITY_BASE_DEF) \
	  --instances $(R15_DENSITY_BASE_RUN)/power/instances.tsv $(R15_DENSITY_OPTIONS) \
	  --title "dsp_core_asap7_r13 (release 1.3 base), workload run" --out doc/images/asap7_r13_power_density.png
	$(PYTHON) r14/power/density_map.py --def $(R15_LAYOUT)/$(R15_LAST)/dsp_core.def \
	  --instances $(R15_DENSITY_LEVEL_RUN)/power/instances.tsv $(R15_DENSITY_OPTIONS) \
	  --title "dsp_core_asap7_lp (release 1.5), workload run" --out doc/images/asap7_lp_power_density.png

# small copies of the level's pictures for the documents (doc/images/asap7_lp.png and
# asap7_lp_spares.png), as the Makefile's doc-images makes the release's; committed with
# this rule as their generator
.PHONY: r15-doc-images
r15-doc-images: $(R15_LAYOUT)/$(R15_LAST)/dsp_core.png $(R15_LAYOUT)/$(R15_LAST)/dsp_core_spares.png
	mkdir -p doc/images
	convert $(R15_LAYOUT)/$(R15_LAST)/dsp_core.png -resize $(DOC_IMAGE_WIDTH)x -colors 16 -strip doc/images/asap7_lp.png
	convert $(R15_LAYOUT)/$(R15_LAST)/dsp_core_spares.png -resize $(DOC_IMAGE_WIDTH)x -colors 16 -strip doc/images/asap7_lp_spares.png
