# release 1.3: an ECO-ready base of both macros (levels dsp_core_asap7_r13 and
# dsp_core_ihp_r13) and a metal-only change on it (dsp_core_asap7_r13m,
# dsp_core_ihp_r13m); Architecture plan, section 9

include r13/function.mk

# the design review's open tests of release 1.1, run on the 1.3 bench (r13/review.mk)
include r13/review.mk

# ---------------------------------------------------------------------------------------
# the base: dsp_core_asap7_r13 and dsp_core_ihp_r13, built in full from synthesis to GDS
# with the project's flow at each kit's clock, in release 1.0's floorplan, with the spare
# islands and the revision ties placed by the base's placement stage (r13/flow/place.tcl).
# Its setup, floorplan, clock and ECO files are flow/<kit>_r13, its spare plan
# flow/<kit>_r13/spares.plan; its folders are build/<kit>_r13/<stage>.
#   make r13-place     synthesis, floorplan and placement of both kits (CI runs this)
#   make r13-layout    every stage of both kits to the ECO stage, GDS and pictures

R13_BASES = asap7_r13 ihp_r13
R13_STAGES = floorplan place cts route_global route_detail fill final eco
R13_THREADS = 8

# the release's constraints with release 1.1's counter crossing, as release 1.1's ECO
# reads them (eco/eco.mk), and the release's views, pictures and GDS
SDC_asap7_r13 = $(ECO1)/asap7/flow.sdc
SDC_ihp_r13 = $(ECO1)/ihp/flow.sdc
$(foreach var,LEFS SCALE LYT CELL_GDS STRAP_WIDTH,\
  $(eval $(var)_asap7_r13 = $($(var)_asap7))\
  $(eval $(var)_ihp_r13 = $($(var)_ihp)))

.PHONY: r13-synth-asap7 r13-synth-ihp r13-place r13-layout

# synthesis of the base's RTL with the release's script, at the kit's clock, with the
# synthesis constraints of release 1.1's ECO
r13-synth-asap7 r13-synth-ihp: r13-synth-%: $(R13_SRC)/stamp $(ECO1)/%/synth.sdc
	$(MAKE) synth KIT=$* SYNTH_DIR=$(BUILD)/$*_r13/synth DESIGN_JSON=designs/dsp_core_$*_r13.json \
	  SYNTH_SDC=$(ECO1)/$*/synth.sdc SYNTH_THREADS=$(R13_THREADS)

# the netlist's rule is the synthesis makefile's, run above in a make of its own
ifeq ($(filter $(BUILD)/asap7_r13/synth $(BUILD)/ihp_r13/synth,$(SYNTH_DIR)),)
$(BUILD)/asap7_r13/synth/dsp_core.v: FORCE
	$(MAKE) r13-synth-asap7
$(BUILD)/ihp_r13/synth/dsp_core.v: FORCE
	$(MAKE) r13-synth-ihp
endif

# each stage restarts from the database of the stage before it
r13_previous_floorplan = $(BUILD)/$(1)/synth/dsp_core.v
r13_previous_place = $(BUILD)/$(1)/floorplan/dsp_core.odb
r13_previous_cts = $(BUILD)/$(1)/place/dsp_core.odb
r13_previous_route_global = $(BUILD)/$(1)/cts/dsp_core.odb
r13_previous_route_detail = $(BUILD)/$(1)/route_global/dsp_core.odb
r13_previous_fill = $(BUILD)/$(1)/route_detail/dsp_core.odb
r13_previous_final = $(BUILD)/$(1)/fill/dsp_core.odb
r13_previous_eco = $(BUILD)/$(1)/final/dsp_core.odb

# the release's stage rules (Makefile) for the base's folders; the placement stage's rule
# follows, with the base's own script
$(foreach base,$(R13_BASES),$(foreach stage,$(filter-out place,$(R13_STAGES)),\
  $(eval $(call stage_rules,$(base),$(stage),$(call r13_previous_$(stage),$(base))))))
$(foreach base,$(R13_BASES),$(foreach stage,final eco,$(eval $(call gds_rules,$(base),$(stage)))))
$(foreach base,$(R13_BASES),$(eval $(call congestion_rules,$(base))))
$(foreach base,$(R13_BASES),$(foreach stage,$(R13_STAGES),\
  $(eval $(BUILD)/$(base)/$(stage)/dsp_core.odb: private LAYOUT_THREADS = $(R13_THREADS))))

# the floorplan reads release 1.0's floorplan DEF of the kit for its outline, pins and
# fences, and the base's floorplan procedures
define r13_floorplan_rules
$(BUILD)/$(1)_r13/floorplan/inputs.sha256: r13/flow/release_floorplan.tcl flow/$(1)/floorplan.tcl $(BUILD)/$(1)/floorplan/dsp_core.def
$(BUILD)/$(1)_r13/floorplan/dsp_core.odb: export RELEASE_FLOORPLAN_DEF = $(BUILD)/$(1)/floorplan/dsp_core.def
endef
$(foreach kit,$(KITS),$(eval $(call r13_floorplan_rules,$(kit))))
# the DEF is written with the database (grade/grade.mk gives ASAP7's rule)
$(BUILD)/ihp/floorplan/dsp_core.def: $(BUILD)/ihp/floorplan/dsp_core.odb

# the base's placement stage: as the release's stage rule, with r13/flow/place.tcl, the
# spare procedures and the kit's spare plan
define r13_place_rules
$(BUILD)/$(1)/place/inputs.sha256: $(BUILD)/$(1)/floorplan/dsp_core.odb $(SDC_$(1)) $(FLOW_LIBRARY) \
		$(foreach name,setup clock floorplan,flow/$(1)/$(name).tcl) \
		r13/flow/place.tcl r13/flow/spares.tcl flow/$(1)/spares.plan FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@$$(LAYOUT_TOOL_VERSION) >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/place/dsp_core.odb: $(BUILD)/$(1)/place/inputs.sha256
	KIT=$(1) \
	PREVIOUS=$(BUILD)/$(1)/floorplan/dsp_core.odb \
	SDC=$(SDC_$(1)) \
	SPARE_PLAN=flow/$(1)/spares.plan \
	REPORTS=$(BUILD)/$(1)/place \
	RESULTS=$(BUILD)/$(1)/place \
	NET_LAYERS_COMMAND="$$(LAYOUT_NET_LAYERS)" \
	$$(LAYOUT_RUN) r13/flow/place.tcl > $(BUILD)/$(1)/place/stage.log 2>&1 \
	  || (tail -n 20 $(BUILD)/$(1)/place/stage.log; exit 1)

$(BUILD)/$(1)/place/dsp_core.png: $(BUILD)/$(1)/place/dsp_core.odb flow/stages/image.py
	LYT=$(LYT_$(1)) LEFS="$(LEFS_$(1))" DEF=$(BUILD)/$(1)/place/dsp_core.def IMAGE=$$@ SCALE=$(SCALE_$(1)) \
	klayout -zz -r flow/stages/image.py > $(BUILD)/$(1)/place/image.log 2>&1 || (tail -n 5 $(BUILD)/$(1)/place/image.log; exit 1)
endef
$(foreach base,$(R13_BASES),$(eval $(call r13_place_rules,$(base))))

r13-place: $(foreach base,$(R13_BASES),$(BUILD)/$(base)/place/dsp_core.odb $(BUILD)/$(base)/place/dsp_core.png)
r13-layout: $(foreach base,$(R13_BASES),$(BUILD)/$(base)/eco/dsp_core.odb $(BUILD)/$(base)/eco/dsp_core.gds \
	$(BUILD)/$(base)/eco/dsp_core.png)

# the spare and REV checks of the base (r13/checks.mk), the metal-only change's edit
# stage (r13/change.mk)
include r13/checks.mk
include r13/change.mk

# ---------------------------------------------------------------------------------------
# the metal-only change: the edit (r13/change.mk), then the routing of its touched nets in
# a scratch session from the base's DEF under the held masks, spliced into the base's DEF
# (r13/route.mk), into build/r13m/<kit>/route
#   make r13-change    both kits: the change's synthesis, edit, route, GDS and pictures
include r13/route.mk
# the nets to route: the edit's touched nets, and the base's nets that the change's list
# for the kit (r13/change/<kit>_access_nets.txt, where there is one) names for pin access
r13_route_call = $(call r13_route_rules,$(1),$(BUILD)/$(1)_r13/eco/dsp_core.def,$(R13M)/$(1)/edit/dsp_core.def,$(R13M)/$(1)/edit/route_nets.txt,$(R13M)/$(1)/route)
$(foreach kit,$(KITS),$(eval $(call r13_route_call,$(kit))))
$(foreach kit,$(KITS),$(eval $(R13M)/$(kit)/edit/route_nets.txt: $(R13M)/$(kit)/edit/touched_nets.txt $(wildcard r13/change/$(kit)_access_nets.txt) ; \
  cat $$^ > $$@))

# pictures: the base with its spare cells and revision ties marked, and the change with
# the wiring of the nets that it routed drawn over them (r13/flow/image_spares.py)
define r13_picture_rules
$(BUILD)/$(1)_r13/eco/dsp_core_spares.png: $(BUILD)/$(1)_r13/eco/dsp_core.odb r13/flow/image_spares.py
	LYT=$(LYT_$(1)) LEFS="$(LEFS_$(1))" DEF=$(BUILD)/$(1)_r13/eco/dsp_core.def IMAGE=$$@ SCALE=$(SCALE_$(1)) \
	klayout -zz -r r13/flow/image_spares.py > $(BUILD)/$(1)_r13/eco/image_spares.log 2>&1 \
	  || (tail -n 5 $(BUILD)/$(1)_r13/eco/image_spares.log; exit 1)

$(R13M)/$(1)/route/dsp_core_change.png: $(R13M)/$(1)/route/done r13/flow/image_spares.py
	LYT=$(LYT_$(1)) LEFS="$(LEFS_$(1))" DEF=$(R13M)/$(1)/route/dsp_core.def IMAGE=$$@ SCALE=$(SCALE_$(1)) \
	NETS=$(R13M)/$(1)/route/routed_nets.txt \
	klayout -zz -r r13/flow/image_spares.py > $(R13M)/$(1)/route/image_change.log 2>&1 \
	  || (tail -n 5 $(R13M)/$(1)/route/image_change.log; exit 1)

.PHONY: r13-change-$(1)
r13-change-$(1):
	$$(MAKE) r13-change-synth-$(1)
	$$(MAKE) r13-change-edit-$(1)
	$$(MAKE) $(R13M)/$(1)/route/done $(R13M)/$(1)/route/dsp_core_change.png
endef
$(foreach kit,$(KITS),$(eval $(call r13_picture_rules,$(kit))))

r13-layout: $(foreach kit,$(KITS),$(BUILD)/$(kit)_r13/eco/dsp_core_spares.png)
.PHONY: r13-change
r13-change: $(foreach kit,$(KITS),r13-change-$(kit))

# sign-off of the bases, their own checks, hand-off views and comparison with release 1.0
# (r13/signoff.mk)
include r13/signoff.mk

# sign-off of the metal-only change, its own checks and hand-off views (r13/change_signoff.mk)
include r13/change_signoff.mk
