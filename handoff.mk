# views of each macro for the chip, from the routed database of the ECO stage, the last
# layout stage. The views read that stage's files and do not run it: make eco first.
.PHONY: handoff check-handoff

# the Makefile includes this file before it sets its own lists, so the kits, folders and
# constraints are named here
HANDOFF_KITS = asap7 ihp
HANDOFF_BUILD = build
HANDOFF_CORNERS = slow fast typical
HANDOFF_SDC_asap7 ?= constraints/asap7/flow.sdc
HANDOFF_SDC_ihp ?= constraints/ihp/flow.sdc
STA ?= sta

# libraries of the typical corner; the kit's setup names the slow and fast ones
HANDOFF_TYPICAL_LIBS_asap7 = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*))
HANDOFF_TYPICAL_LIBS_ihp = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
handoff_libs_slow =
handoff_libs_fast =
handoff_libs_typical = $(HANDOFF_TYPICAL_LIBS_$(1))

# extracted wires of each corner, as the ECO stage writes them: its unscaled extraction
# is the typical corner
handoff_spef_slow = $(HANDOFF_BUILD)/$(1)/eco/dsp_core_slow.spef
handoff_spef_fast = $(HANDOFF_BUILD)/$(1)/eco/dsp_core_fast.spef
handoff_spef_typical = $(HANDOFF_BUILD)/$(1)/eco/dsp_core.spef

HANDOFF_SCRIPTS = $(sort $(wildcard flow/lib/*.tcl)) flow/stages/abstract.tcl flow/stages/timing_model.tcl flow/stages/constraints.tcl

handoff: $(foreach kit,$(HANDOFF_KITS),handoff-$(kit))
check-handoff: $(foreach kit,$(HANDOFF_KITS),check-handoff-$(kit))

# a copy fails where the file is missing or older than the ECO stage's DEF, which the
# stage writes with its database
handoff_fresh = test -f $(2) && test ! $(1) -nt $(2) \
	|| (echo "handoff: $(2) is missing or older than $(1): make eco first"; exit 1)

define handoff_rules
HANDOFF_$(1) = $(HANDOFF_BUILD)/$(1)/handoff
HANDOFF_VIEWS_$(1) = $(HANDOFF_BUILD)/$(1)/handoff/dsp_core.gds \
	$(HANDOFF_BUILD)/$(1)/handoff/dsp_core.lef \
	$(HANDOFF_BUILD)/$(1)/handoff/dsp_core.v \
	$(HANDOFF_BUILD)/$(1)/handoff/dsp_core.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/$(1)/handoff/dsp_core_$(corner).lib $(HANDOFF_BUILD)/$(1)/handoff/dsp_core_$(corner).spef)

handoff-$(1): $$(HANDOFF_VIEWS_$(1))
.PHONY: handoff-$(1) check-handoff-$(1)

$(HANDOFF_BUILD)/$(1)/handoff/dsp_core.gds: $(HANDOFF_BUILD)/$(1)/eco/dsp_core.def
	@mkdir -p $$(@D)
	@$$(call handoff_fresh,$$<,$(HANDOFF_BUILD)/$(1)/eco/dsp_core.gds)
	cp $(HANDOFF_BUILD)/$(1)/eco/dsp_core.gds $$@

$(HANDOFF_BUILD)/$(1)/handoff/dsp_core.v: $(HANDOFF_BUILD)/$(1)/eco/dsp_core.v $(HANDOFF_BUILD)/$(1)/eco/dsp_core.def
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_BUILD)/$(1)/handoff/dsp_core.lef: $(HANDOFF_BUILD)/$(1)/eco/dsp_core.def $(HANDOFF_SCRIPTS) flow/$(1)/setup.tcl
	@mkdir -p $$(@D)/logs
	KIT=$(1) \
	PREVIOUS=$(HANDOFF_BUILD)/$(1)/eco/dsp_core.odb \
	REPORTS=$$(@D)/logs \
	RESULTS=$$(@D) \
	$$(LAYOUT_RUN) flow/stages/abstract.tcl > $$(@D)/logs/abstract.log 2>&1 \
	  || (tail -n 20 $$(@D)/logs/abstract.log; exit 1)

$(HANDOFF_BUILD)/$(1)/handoff/dsp_core.sdc: $(HANDOFF_BUILD)/$(1)/handoff/dsp_core_slow.spef $(HANDOFF_SDC_$(1)) $(HANDOFF_SCRIPTS) flow/$(1)/setup.tcl
	@mkdir -p $$(@D)/logs
	KIT=$(1) \
	PREVIOUS=$(HANDOFF_BUILD)/$(1)/eco/dsp_core.odb \
	SPEF=$$< \
	SDC=$(HANDOFF_SDC_$(1)) \
	REPORTS=$$(@D)/logs \
	RESULTS=$$(@D) \
	$$(LAYOUT_RUN) flow/stages/constraints.tcl > $$(@D)/logs/constraints.log 2>&1 \
	  || (tail -n 20 $$(@D)/logs/constraints.log; exit 1)

check-handoff-$(1): $$(HANDOFF_VIEWS_$(1)) checks/handoff_lef.py checks/timing_views.py
	$(PYTHON) checks/handoff_lef.py $(HANDOFF_BUILD)/$(1)/eco/dsp_core.def $(HANDOFF_BUILD)/$(1)/handoff/dsp_core.lef
	$(PYTHON) checks/timing_views.py --sta "$(STA)" --port pt_out_valid --clock clk \
	  --slow $(HANDOFF_BUILD)/$(1)/handoff/dsp_core_slow.lib --fast $(HANDOFF_BUILD)/$(1)/handoff/dsp_core_fast.lib \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/$(1)/handoff/dsp_core_$(corner).lib)
endef

# one corner of one kit: its extracted wires, copied, and its timing model, written in a
# session with that corner alone
define handoff_corner_rules
$(HANDOFF_BUILD)/$(1)/handoff/dsp_core_$(2).spef: $(HANDOFF_BUILD)/$(1)/eco/dsp_core.def
	@mkdir -p $$(@D)
	@$$(call handoff_fresh,$$<,$(call handoff_spef_$(2),$(1)))
	cp $(call handoff_spef_$(2),$(1)) $$@

$(HANDOFF_BUILD)/$(1)/handoff/dsp_core_$(2).lib: $(HANDOFF_BUILD)/$(1)/handoff/dsp_core_$(2).spef $(HANDOFF_SDC_$(1)) $(HANDOFF_SCRIPTS) flow/$(1)/setup.tcl
	@mkdir -p $$(@D)/logs
	KIT=$(1) \
	CORNER=$(2) \
	LIBS="$(call handoff_libs_$(2),$(1))" \
	PREVIOUS=$(HANDOFF_BUILD)/$(1)/eco/dsp_core.odb \
	SPEF=$$< \
	SDC=$(HANDOFF_SDC_$(1)) \
	REPORTS=$$(@D)/logs \
	RESULTS=$$(@D) \
	$$(LAYOUT_RUN) flow/stages/timing_model.tcl > $$(@D)/logs/timing_model_$(2).log 2>&1 \
	  || (tail -n 20 $$(@D)/logs/timing_model_$(2).log; exit 1)
endef

$(foreach kit,$(HANDOFF_KITS),$(eval $(call handoff_rules,$(kit))))
$(foreach kit,$(HANDOFF_KITS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(kit),$(corner)))))
