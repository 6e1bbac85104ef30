include tools/tools.mk
include tools/layout.mk
include checks/checks.mk
include ci.mk
include handoff.mk

KITS = asap7 ihp
BUILD = build
STAGES = floorplan place cts route_global route_detail fill final eco

# constraints by kit; give SDC_<kit>=FILE to use another file
SDC_asap7 ?= constraints/asap7/flow.sdc
SDC_ihp ?= constraints/ihp/flow.sdc

# views that the pictures are drawn with, and the length of their scale bars in um
LEFS_asap7 = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
LEFS_ihp = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SCALE_asap7 = 20
SCALE_ihp = 200

# views that the GDS is merged from
LYT_asap7 = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
LYT_ihp = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
CELL_GDS_asap7 = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds
CELL_GDS_ihp = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds

FLOW_LIBRARY = $(sort $(wildcard flow/lib/*.tcl))

.PHONY: all layout place eco pictures clean-layout FORCE
.DEFAULT_GOAL := all
all: layout

layout: $(foreach kit,$(KITS),$(BUILD)/$(kit)/eco/dsp_core.odb $(BUILD)/$(kit)/eco/dsp_core.gds $(BUILD)/$(kit)/eco/dsp_core.png)
eco: $(foreach kit,$(KITS),$(BUILD)/$(kit)/eco/dsp_core.odb $(BUILD)/$(kit)/eco/dsp_core.gds)
place: $(foreach kit,$(KITS),$(BUILD)/$(kit)/place/dsp_core.odb $(BUILD)/$(kit)/place/dsp_core.png)

FORCE:

# a stage runs again only when the content of its inputs changes: the hash file is
# rewritten only when the sums differ, so its date moves only then; the kit's ECO file
# counts for the ECO stage alone
define stage_rules
$(1)-$(2): $(BUILD)/$(1)/$(2)/dsp_core.odb
.PHONY: $(1)-$(2)

$(BUILD)/$(1)/$(2)/inputs.sha256: $(3) $(SDC_$(1)) $(FLOW_LIBRARY) $(foreach name,setup clock floorplan $(filter eco,$(2)),flow/$(1)/$(name).tcl) flow/stages/$(2).tcl FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@$$(LAYOUT_TOOL_VERSION) >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/$(2)/dsp_core.odb: $(BUILD)/$(1)/$(2)/inputs.sha256
	KIT=$(1) \
	NETLIST=$(BUILD)/$(1)/synth/dsp_core.v \
	PREVIOUS=$(3) \
	SDC=$(SDC_$(1)) \
	REPORTS=$(BUILD)/$(1)/$(2) \
	RESULTS=$(BUILD)/$(1)/$(2) \
	NET_LAYERS_COMMAND="$$(LAYOUT_NET_LAYERS)" \
	$$(LAYOUT_RUN) flow/stages/$(2).tcl > $(BUILD)/$(1)/$(2)/stage.log 2>&1 \
	  || (tail -n 20 $(BUILD)/$(1)/$(2)/stage.log; exit 1)

$(BUILD)/$(1)/$(2)/dsp_core.png: $(BUILD)/$(1)/$(2)/dsp_core.odb flow/stages/image.py
	LYT=$(LYT_$(1)) LEFS="$(LEFS_$(1))" DEF=$(BUILD)/$(1)/$(2)/dsp_core.def IMAGE=$$@ SCALE=$(SCALE_$(1)) \
	klayout -zz -r flow/stages/image.py > $(BUILD)/$(1)/$(2)/image.log 2>&1 || (tail -n 5 $(BUILD)/$(1)/$(2)/image.log; exit 1)
endef

# the netlist of the kit that tools.mk is not set to comes from a make of its own
$(foreach kit,$(filter-out $(KIT),$(KITS)),$(eval $(BUILD)/$(kit)/synth/dsp_core.v: FORCE ; $$(MAKE) KIT=$(kit) $$@))

# each stage restarts from the database of the stage before it
previous_floorplan = $(BUILD)/$(1)/synth/dsp_core.v
previous_place = $(BUILD)/$(1)/floorplan/dsp_core.odb
previous_cts = $(BUILD)/$(1)/place/dsp_core.odb
previous_route_global = $(BUILD)/$(1)/cts/dsp_core.odb
previous_route_detail = $(BUILD)/$(1)/route_global/dsp_core.odb
previous_fill = $(BUILD)/$(1)/route_detail/dsp_core.odb
previous_final = $(BUILD)/$(1)/fill/dsp_core.odb
previous_eco = $(BUILD)/$(1)/final/dsp_core.odb

$(foreach kit,$(KITS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(kit),$(stage),$(call previous_$(stage),$(kit))))))

# the GDS merge is made by KLayout from a stage's DEF: the final stage, and the ECO stage
# after it, whose layout is the one that sign-off reads
define gds_rules
$(BUILD)/$(1)/$(2)/dsp_core.gds: $(BUILD)/$(1)/$(2)/dsp_core.odb flow/stages/gds.py
	LYT=$(LYT_$(1)) LEFS="$(LEFS_$(1))" CELL_GDS="$(CELL_GDS_$(1))" DEF=$(BUILD)/$(1)/$(2)/dsp_core.def GDS=$$@ \
	klayout -zz -r flow/stages/gds.py > $(BUILD)/$(1)/$(2)/gds.log 2>&1 || (tail -n 5 $(BUILD)/$(1)/$(2)/gds.log; exit 1)
endef

$(foreach kit,$(KITS),$(foreach stage,final eco,$(eval $(call gds_rules,$(kit),$(stage)))))

pictures: $(foreach kit,$(KITS),$(BUILD)/$(kit)/place/dsp_core.png $(BUILD)/$(kit)/eco/dsp_core.png)

# congestion map and summary of the global route that detailed routing starts from,
# drawn over the floorplan's bands, columns and straps (width of the straps in um)
STRAP_WIDTH_asap7 = 2.0
STRAP_WIDTH_ihp = 4.0

define congestion_rules
$(BUILD)/$(1)/route_global/congestion.png: $(BUILD)/$(1)/route_global/dsp_core.odb flow/stages/congestion_map.py
	$(PYTHON) flow/stages/congestion_map.py \
	  --report $(BUILD)/$(1)/route_global/congestion.rpt \
	  --plan $(BUILD)/$(1)/floorplan/plan.txt \
	  --floorplan $(BUILD)/$(1)/floorplan/floorplan.txt \
	  --feeds $(BUILD)/$(1)/floorplan/supply_feeds.txt \
	  --strap-width $(STRAP_WIDTH_$(1)) \
	  --png $$@ \
	  --summary $(BUILD)/$(1)/route_global/congestion_summary.txt
endef

$(foreach kit,$(KITS),$(eval $(call congestion_rules,$(kit))))

congestion-maps: $(foreach kit,$(KITS),$(BUILD)/$(kit)/route_global/congestion.png)
.PHONY: congestion-maps

clean-layout:
	rm -rf $(foreach kit,$(KITS),$(foreach stage,$(STAGES),$(BUILD)/$(kit)/$(stage)))

# release 1.1: the counter change as an ECO on the release 1.0 databases
include eco/eco.mk

# release 1.2: the ASAP7 speed grade at 1,105.92 MHz, built in full
include grade/grade.mk

# release 1.3: an ECO-ready base of both macros and a metal-only change on it
include r13/r13.mk

# release 1.4: a low-power IHP base (dsp_core_ihp_lp)
include r14/r14.mk

# release 1.5: a low-power ASAP7 base (dsp_core_asap7_lp)
include r15/r15.mk

# release 1.6: the register port's reset mend on the low-power bases (REV 0x30)
include r16/r16.mk

# release 1.7: the register port's reset mend on the levels of releases 1.0 and 1.2 (REV 0x40)
include r17/r17.mk

# release 1.8: the levels of releases 1.6 and 1.7 laid out again, with checks of their
# figures against those stated before (issue 39)
include r18/r18.mk

# Levels withdrawn by release 1.7 (README, the levels' table): release 1.1's ECO levels
# (dsp_core_*_eco1) and release 1.3's base and metal-only change (dsp_core_*_r13,
# dsp_core_*_r13m). Their layout, sign-off, own-check and hand-off targets stay in the
# tree, outside the build and CI; release 1.1's ECO reads release 1.0's routed databases,
# which release 1.7 lays out again. They run at commit cfe1b2a, whose release run
# release-1.4 rebuilt and signed off every one of them (Releases, section 5). The copies
# of their RTL (eco1-src, r13-src, r13-change-src) stay in the build: later releases'
# checks read them.
WITHDRAWN_TARGETS = eco1-layout eco1-signoff eco1-signoff-levels eco1-own-checks eco1-handoff \
	eco1-compare-views eco1-asap7 eco1-ihp r13-place r13-layout r13-signoff r13-own-checks-asap7 \
	r13-own-checks-ihp r13-change r13m-signoff r13m-signoff-asap7 r13m-signoff-ihp \
	r13m-own-checks-asap7 r13m-own-checks-ihp r13m-handoff-asap7 r13m-handoff-ihp \
	r13m-compare-views-asap7 r13m-compare-views-ihp
ifneq ($(filter $(WITHDRAWN_TARGETS),$(MAKECMDGOALS)),)
$(error $(filter $(WITHDRAWN_TARGETS),$(MAKECMDGOALS)): a target of a level withdrawn by release 1.7; it runs at commit cfe1b2a)
endif
