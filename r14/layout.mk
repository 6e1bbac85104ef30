# release 1.4: the layout of the low-power IHP base, level dsp_core_ihp_lp (Architecture
# plan, section 10), built in full from synthesis to GDS with the project's flow at
# 196.608 MHz, as the release 1.3 base dsp_core_ihp_r13 is (r13/r13.mk): release 1.0's
# outline, pins, pin order and fences (r14/flow/release_floorplan.tcl), every rail of the
# pass-through columns joined to each strap of its net there (r14/flow/pass_grid.tcl),
# the spare islands of release 1.3's plan (flow/ihp_lp/spares.plan, r14/flow/place.tcl
# and spares.tcl, which can also give each island a clock gate of its own, as the trial
# plan flow/ihp_lp/spares_gated.plan does) and the revision ties.
# The level's setup, floorplan, clock and ECO files are flow/ihp_lp; its folders
# $(R14_LAYOUT)/<stage>, build/ihp_lp/<stage> unless told otherwise.
#   make r14-synth     synthesis of the level's RTL
#   make r14-place     synthesis, floorplan and placement (CI runs this)
#   make r14-layout    every stage to the ECO stage (to the power recovery stage with
#                      RECOVER=1), the GDS and pictures of the last
#   make r14-gate-probe  the spare gate's dry run on a layout made with the gated trial
#                      plan: a spare flop brought into use through its island's gate on
#                      the ECO stage's database (r14/flow/spare_use.tcl)
# Included from r14/r14.mk after the Makefile's own rules and r13/r13.mk, whose
# variables it reads (BUILD, FLOW_LIBRARY, LAYOUT_TOOL_VERSION, LAYOUT_NET_LAYERS, ECO1,
# LEFS_ihp, LYT_ihp, CELL_GDS_ihp, SCALE_ihp, STRAP_WIDTH_ihp, PYTHON).
#
# The RTL is release 1.6's, build/r16/src/rtl (release 1.4's with the register port's
# reset mend and REV 0x30), made by make r16-src (r16/function.mk). R14_RTL_DIR
# names another folder of the same files, such as release 1.3's change
# (R14_RTL_DIR=build/r13/change_src/rtl, made by make r13-change-src), which brought the
# flow up before the level's RTL existed; the folder beside it holds the stamp that the
# copy's make rule writes.
#
# Flow knobs: the power knobs of flow/ihp_lp/clock.tcl and setup.tcl and the grid's of
# flow/ihp_lp/floorplan.tcl take their defaults there; a make variable of the same name
# gives another value for a trial (each is hashed with the inputs of the stages that
# read it), best with R14_LAYOUT set to a folder of its own:
#   LP_SETUP_MARGIN LP_HOLD_MARGIN                 repair margins of the tree stage (ns)
#   LP_CTS_ROOT_BUF LP_CTS_BUF_LIST LP_CTS_CLUSTER_SIZE LP_CTS_MAX_SKEW   the clock tree
#   LP_CLOCK_GATE_PLACES                           list of clock gates placed before the tree
#   RECOVER (0 or 1) LP_RECOVER_PERCENT LP_RECOVER_SETUP_FLOOR LP_RECOVER_HOLD_FLOOR
#   LP_RECOVER_REMOVE_BUFFERS LP_RECOVER_BUFFER_LIMIT     the power recovery stage
#   LP_GRID_PASS_STACKS LP_GRID_PASS_HALO          the grid at the pass-through columns
# For example:
#   make r14-layout R14_LAYOUT=build/ihp_lp_skew LP_CTS_MAX_SKEW=0.25

R14_LAYOUT ?= $(BUILD)/ihp_lp
R14_RTL_DIR ?= $(BUILD)/r16/src/rtl
R14_RTL_STAMP = $(dir $(patsubst %/,%,$(R14_RTL_DIR)))stamp
R14_THREADS = 8
R14_LAYOUT_DESIGN = designs/dsp_core_ihp_lp.json
# the release's constraints with release 1.1's counter crossing, as the 1.3 base's, and
# the crossing of XERR's clear (flow/ihp_lp/crossing.sdc), for layout and synthesis
R14_SDC = $(R14_LAYOUT)/flow.sdc
R14_SYNTH_SDC = $(R14_LAYOUT)/synth.sdc
# the spare plan: release 1.3's (flow/ihp_lp/spares.plan); the plan with each island's
# clock gate, flow/ihp_lp/spares_gated.plan, is a trial that the level does not take
R14_SPARE_PLAN ?= flow/ihp_lp/spares.plan
# release 1.0's floorplan DEF, whose outline, pins and fences the level takes: a release
# file, hashed with the floorplan's inputs but not made here (make r13-layout or the
# release 1.0 layout makes it), so that the level's make does not run release 1.0's
R14_RELEASE_DEF = $(BUILD)/ihp/floorplan/dsp_core.def

# the power recovery stage (downsizing and buffer removal on the slack above the kept
# margins, r14/flow/recover.tcl) is the level's last stage; RECOVER=0 ends the layout at
# the ECO stage, for a trial
RECOVER ?= 1
LP_RECOVER = $(RECOVER)
R14_LAST = $(if $(filter 1,$(RECOVER)),recover,eco)

# the design file's RTL list, taken from R14_RTL_DIR
R14_SYNTH_FILES = $(subst build/r16/src/rtl,$(patsubst %/,%,$(R14_RTL_DIR)),$(shell $(PYTHON) tools/design_files.py $(R14_LAYOUT_DESIGN)))

# knobs by the stage that reads them
R14_KNOBS_floorplan = LP_GRID_PASS_STACKS LP_GRID_PASS_HALO
R14_KNOBS_cts = LP_SETUP_MARGIN LP_HOLD_MARGIN LP_CTS_ROOT_BUF LP_CTS_BUF_LIST LP_CTS_CLUSTER_SIZE \
	LP_CTS_MAX_SKEW LP_CLOCK_GATE_PLACES
R14_KNOBS_route_global = LP_SETUP_MARGIN LP_HOLD_MARGIN
R14_KNOBS_recover = LP_RECOVER LP_RECOVER_PERCENT LP_RECOVER_SETUP_FLOOR LP_RECOVER_HOLD_FLOOR \
	LP_RECOVER_REMOVE_BUFFERS LP_RECOVER_BUFFER_LIMIT
R14_ALL_KNOBS = $(sort $(foreach stage,floorplan cts route_global recover,$(R14_KNOBS_$(stage))))
# every knob goes to every stage's session, so that a stage that sources a knob's file
# for another purpose (the global-route stage sources clock.tcl) reads the same values
r14_knob_env = $(foreach knob,$(R14_ALL_KNOBS),$(if $($(knob)),$(knob)="$($(knob))"))

# the level's settings and the kit's, which every stage reads (flow/lib/load.tcl)
R14_SETTINGS = flow/ihp_lp/setup.tcl flow/ihp/setup.tcl
# the clock file and the kit's, which the tree and global-route stages read
R14_CLOCK_FILES = flow/ihp_lp/clock.tcl flow/ihp/clock.tcl
# each stage's script and the files that it reads besides the settings
R14_SCRIPT_floorplan = flow/stages/floorplan.tcl
R14_INPUTS_floorplan = flow/ihp_lp/floorplan.tcl r14/flow/release_floorplan.tcl r14/flow/pass_grid.tcl \
	flow/ihp/floorplan.tcl
R14_SCRIPT_place = r14/flow/place.tcl
R14_INPUTS_place = r14/flow/spares.tcl $(R14_SPARE_PLAN)
R14_SCRIPT_cts = flow/stages/cts.tcl
R14_INPUTS_cts = $(R14_CLOCK_FILES) $(or $(LP_CLOCK_GATE_PLACES),flow/ihp_lp/clock_gate_places.txt)
R14_SCRIPT_route_global = flow/stages/route_global.tcl
R14_INPUTS_route_global = $(R14_CLOCK_FILES)
R14_SCRIPT_route_detail = flow/stages/route_detail.tcl
R14_SCRIPT_fill = flow/stages/fill.tcl
R14_SCRIPT_final = flow/stages/final.tcl
R14_SCRIPT_eco = flow/stages/eco.tcl
R14_INPUTS_eco = flow/ihp_lp/eco.tcl flow/ihp/eco.tcl
R14_SCRIPT_recover = r14/flow/recover.tcl
R14_INPUTS_recover = r14/flow/eco_round.tcl

R14_STAGES = floorplan place cts route_global route_detail fill final eco recover
r14_previous_floorplan = $(R14_LAYOUT)/synth/dsp_core.v
r14_previous_place = $(R14_LAYOUT)/floorplan/dsp_core.odb
r14_previous_cts = $(R14_LAYOUT)/place/dsp_core.odb
r14_previous_route_global = $(R14_LAYOUT)/cts/dsp_core.odb
r14_previous_route_detail = $(R14_LAYOUT)/route_global/dsp_core.odb
r14_previous_fill = $(R14_LAYOUT)/route_detail/dsp_core.odb
r14_previous_final = $(R14_LAYOUT)/fill/dsp_core.odb
r14_previous_eco = $(R14_LAYOUT)/final/dsp_core.odb
r14_previous_recover = $(R14_LAYOUT)/eco/dsp_core.odb

.PHONY: r14-synth r14-place r14-layout r14-pictures

$(R14_LAYOUT)/flow.sdc: $(ECO1)/ihp/flow.sdc flow/ihp_lp/crossing.sdc
	mkdir -p $(@D)
	cat $^ > $@

$(R14_LAYOUT)/synth.sdc: $(ECO1)/ihp/synth.sdc flow/ihp_lp/crossing.sdc
	mkdir -p $(@D)
	cat $^ > $@

# synthesis of the level's RTL with the release's script, at the kit's clock, with the
# synthesis constraints of release 1.1's ECO, as the 1.3 base's
# (the synthesis makefile's rule, tools/tools.mk, in a make of its own)
r14_synth = $(MAKE) synth KIT=ihp SYNTH_DIR=$(R14_LAYOUT)/synth DESIGN_JSON=$(R14_LAYOUT_DESIGN) \
	  SYNTH_FILES="$(R14_SYNTH_FILES)" SYNTH_SDC=$(R14_SYNTH_SDC) SYNTH_THREADS=$(R14_THREADS)
r14-synth: $(R14_RTL_STAMP) $(R14_SYNTH_SDC)
	$(r14_synth)

# the netlist's rule is the synthesis makefile's, run as above
ifeq ($(filter $(R14_LAYOUT)/synth,$(SYNTH_DIR)),)
$(R14_LAYOUT)/synth/dsp_core.v: $(R14_RTL_STAMP) $(R14_SYNTH_SDC) FORCE
	$(r14_synth)
endif

# a stage runs again only when the content of its inputs or a knob that it reads
# changes: the hash file is rewritten only when the sums differ. Each stage restarts from
# the database of the stage before it, and writes its wall time in seconds beside it
define r14_stage_rules
$(R14_LAYOUT)/$(1)/inputs.sha256: $(r14_previous_$(1)) $(R14_SDC) $(FLOW_LIBRARY) $(R14_SETTINGS) \
		$(R14_SCRIPT_$(1)) $(R14_INPUTS_$(1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@$(if $(filter floorplan,$(1)),sha256sum $(R14_RELEASE_DEF) >> $$@.new,true)
	@echo "knobs: $(foreach knob,$(R14_KNOBS_$(1)),$(knob)=$$($(knob)))" >> $$@.new
	@$$(LAYOUT_TOOL_VERSION) >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(R14_LAYOUT)/$(1)/dsp_core.odb: $(R14_LAYOUT)/$(1)/inputs.sha256
	@start=$$$$(date +%s); \
	KIT=ihp_lp \
	NETLIST=$(R14_LAYOUT)/synth/dsp_core.v \
	PREVIOUS=$(r14_previous_$(1)) \
	SDC=$(R14_SDC) \
	RELEASE_FLOORPLAN_DEF=$(R14_RELEASE_DEF) \
	SPARE_PLAN=$(R14_SPARE_PLAN) \
	REPORTS=$(R14_LAYOUT)/$(1) \
	RESULTS=$(R14_LAYOUT)/$(1) \
	NET_LAYERS_COMMAND="$$(LAYOUT_NET_LAYERS)" \
	$$(r14_knob_env) \
	$$(LAYPNR) -threads $(R14_THREADS) -no_splash -exit $(R14_SCRIPT_$(1)) > $(R14_LAYOUT)/$(1)/stage.log 2>&1 \
	  || { tail -n 20 $(R14_LAYOUT)/$(1)/stage.log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start ))" > $(R14_LAYOUT)/$(1)/stage_seconds.txt; \
	cat $(R14_LAYOUT)/$(1)/stage_seconds.txt
endef
$(foreach stage,$(R14_STAGES),$(eval $(call r14_stage_rules,$(stage))))

# GDS, pictures and the congestion map, by the release's scripts
$(R14_LAYOUT)/%/dsp_core.gds: $(R14_LAYOUT)/%/dsp_core.odb flow/stages/gds.py
	LYT=$(LYT_ihp) LEFS="$(LEFS_ihp)" CELL_GDS="$(CELL_GDS_ihp)" DEF=$(R14_LAYOUT)/$*/dsp_core.def GDS=$@ \
	klayout -zz -r flow/stages/gds.py > $(R14_LAYOUT)/$*/gds.log 2>&1 || (tail -n 5 $(R14_LAYOUT)/$*/gds.log; exit 1)

$(R14_LAYOUT)/%/dsp_core.png: $(R14_LAYOUT)/%/dsp_core.odb flow/stages/image.py
	LYT=$(LYT_ihp) LEFS="$(LEFS_ihp)" DEF=$(R14_LAYOUT)/$*/dsp_core.def IMAGE=$@ SCALE=$(SCALE_ihp) \
	klayout -zz -r flow/stages/image.py > $(R14_LAYOUT)/$*/image.log 2>&1 || (tail -n 5 $(R14_LAYOUT)/$*/image.log; exit 1)

# the level with its spare cells and revision ties marked (release 1.3's script)
$(R14_LAYOUT)/%/dsp_core_spares.png: $(R14_LAYOUT)/%/dsp_core.odb r13/flow/image_spares.py
	LYT=$(LYT_ihp) LEFS="$(LEFS_ihp)" DEF=$(R14_LAYOUT)/$*/dsp_core.def IMAGE=$@ SCALE=$(SCALE_ihp) \
	klayout -zz -r r13/flow/image_spares.py > $(R14_LAYOUT)/$*/image_spares.log 2>&1 \
	  || (tail -n 5 $(R14_LAYOUT)/$*/image_spares.log; exit 1)

$(R14_LAYOUT)/route_global/congestion.png: $(R14_LAYOUT)/route_global/dsp_core.odb flow/stages/congestion_map.py
	$(PYTHON) flow/stages/congestion_map.py \
	  --report $(R14_LAYOUT)/route_global/congestion.rpt \
	  --plan $(R14_LAYOUT)/floorplan/plan.txt \
	  --floorplan $(R14_LAYOUT)/floorplan/floorplan.txt \
	  --feeds $(R14_LAYOUT)/floorplan/supply_feeds.txt \
	  --strap-width $(STRAP_WIDTH_ihp) \
	  --png $@ \
	  --summary $(R14_LAYOUT)/route_global/congestion_summary.txt

r14-place: $(R14_LAYOUT)/place/dsp_core.odb $(R14_LAYOUT)/place/dsp_core.png
r14-layout: $(R14_LAYOUT)/$(R14_LAST)/dsp_core.odb $(R14_LAYOUT)/$(R14_LAST)/dsp_core.gds r14-pictures
r14-pictures: $(R14_LAYOUT)/place/dsp_core.png $(R14_LAYOUT)/$(R14_LAST)/dsp_core.png \
	$(R14_LAYOUT)/$(R14_LAST)/dsp_core_spares.png $(R14_LAYOUT)/route_global/congestion.png

# ---- the spare gate's dry run -----------------------------------------------------------
# a metal-only use of one spare flop through its island's clock gate, on the last stage's
# database (Architecture plan, section 10): the gate's GATE moved from the net that holds
# it closed (rst in the level's plan) to its island's tie-high, the flop's D from its tie
# to a net of the design, the touched nets routed again; the result is a routed database
# and DEF in $(R14_LAYOUT)/gate_probe, timed by sign-off with -D stage=gate_probe.
# R14_PROBE_ISLAND, R14_PROBE_FLOP and R14_PROBE_NET choose the island, flop and the net
# that the flop's D takes (default: the island nearest the middle, flop0, and the net of
# the nearest register's output)
R14_PROBE_ISLAND ?=
R14_PROBE_FLOP ?= flop0
R14_PROBE_NET ?=
.PHONY: r14-gate-probe
r14-gate-probe: $(R14_LAYOUT)/$(R14_LAST)/dsp_core.odb r14/flow/spare_use.tcl r14/flow/eco_round.tcl
	mkdir -p $(R14_LAYOUT)/gate_probe
	KIT=ihp_lp PREVIOUS=$(R14_LAYOUT)/$(R14_LAST)/dsp_core.odb SDC=$(R14_SDC) \
	REPORTS=$(R14_LAYOUT)/gate_probe RESULTS=$(R14_LAYOUT)/gate_probe \
	PROBE_ISLAND="$(R14_PROBE_ISLAND)" PROBE_FLOP="$(R14_PROBE_FLOP)" PROBE_NET="$(R14_PROBE_NET)" \
	$(LAYPNR) -threads $(R14_THREADS) -no_splash -exit r14/flow/spare_use.tcl > $(R14_LAYOUT)/gate_probe/stage.log 2>&1 \
	  || (tail -n 20 $(R14_LAYOUT)/gate_probe/stage.log; exit 1)
	cat $(R14_LAYOUT)/gate_probe/spare_use.txt

# small copies of the level's pictures for the documents (doc/images/ihp_lp.png and
# ihp_lp_spares.png), as r15-doc-images makes release 1.5's; committed with this rule as
# their generator
.PHONY: r14-doc-images
r14-doc-images: $(R14_LAYOUT)/$(R14_LAST)/dsp_core.png $(R14_LAYOUT)/$(R14_LAST)/dsp_core_spares.png
	mkdir -p doc/images
	convert $(R14_LAYOUT)/$(R14_LAST)/dsp_core.png -resize $(DOC_IMAGE_WIDTH)x -colors 16 -strip doc/images/ihp_lp.png
	convert $(R14_LAYOUT)/$(R14_LAST)/dsp_core_spares.png -resize $(DOC_IMAGE_WIDTH)x -colors 16 -strip doc/images/ihp_lp_spares.png
