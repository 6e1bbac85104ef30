include tools/checks.mk

# the project's own checks on built results
.PHONY: check-floorplan check-floorplan-asap7 check-floorplan-ihp loop-corners check-models

CHECKS_BUILD = build/checks
FLOORPLAN_KITS ?= asap7 ihp

# floorplan and scan targets of the placed design and the flow's settings, for each kit
check-floorplan: $(foreach kit,$(FLOORPLAN_KITS),check-floorplan-$(kit))

define floorplan_check_rules
check-floorplan-$(1):
	$(PYTHON) checks/utilization.py build/$(1)/floorplan/dsp_core.def $$(LEFS_$(1)) --target 52 --tolerance 1
	$(PYTHON) checks/placed_core.py build/$(1)/floorplan/dsp_core.def build/$(1)/place/dsp_core.def $$(LEFS_$(1))
	$(PYTHON) checks/outline_aspect.py build/$(1)/place/dsp_core.def --ratio 1.5
	$(PYTHON) checks/pin_order.py build/$(1)/place/dsp_core.def
	$(PYTHON) checks/macros.py build/$(1)/place/dsp_core.def $$(LEFS_$(1))
	$(PYTHON) checks/flow_layers.py flow/$(1)/setup.tcl build/$(1)/place/dsp_core.def --kit $(1)
	$(PYTHON) checks/scan_chains.py build/$(1)/place/dsp_core.v --kit $(1) --rtl rtl --report build/$(1)/place/scan_chains.txt
endef

$(foreach kit,asap7 ihp,$(eval $(call floorplan_check_rules,$(kit))))

# kit cell models for simulation, copied at run time: ASAP7 ships RVT models only,
# and the LVT and SLVT cells have the same functions under other names
CHECK_MODELS = $(CHECKS_BUILD)/models/$(KIT)
ASAP7_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ASAP7_MODEL_FAMILIES = AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
IHP_MODEL = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v

ifeq ($(KIT),asap7)
CELL_MODELS = $(foreach family,$(ASAP7_MODEL_FAMILIES),$(CHECK_MODELS)/$(family)_L.v $(CHECK_MODELS)/$(family)_SL.v) \
	$(CHECK_MODELS)/physical_L.v $(CHECK_MODELS)/physical_SL.v
else
CELL_MODELS = $(CHECK_MODELS)/sg13g2_stdcell.v
endif

$(CHECKS_BUILD)/models/asap7/%_L.v: $(ASAP7_MODEL_DIR)/asap7sc7p5t_%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS_BUILD)/models/asap7/%_SL.v: $(ASAP7_MODEL_DIR)/asap7sc7p5t_%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# taps, fillers and decaps: modules without ports
$(CHECKS_BUILD)/models/asap7/physical_%.v: $(ASAP7_MODEL_DIR)/empty.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

$(CHECKS_BUILD)/models/ihp/sg13g2_stdcell.v: $(IHP_MODEL)
	mkdir -p $(@D)
	cp $< $@

check-models: $(CELL_MODELS)

# loop slack at every corner, from the layout of a stage
LOOP_STAGE ?= place
LOOP_DIR = $(CHECKS_BUILD)/$(KIT)/loops_$(LOOP_STAGE)
LOOP_SPEF = $(wildcard build/$(KIT)/$(LOOP_STAGE)/dsp_core.spef)

# clocks are ideal until the tree is built
LOOP_PROPAGATED = $(if $(filter floorplan place,$(LOOP_STAGE)),,--propagated)

loop-corners:
	mkdir -p $(LOOP_DIR)
	$(PYTHON) checks/loop_corners.py --kit $(KIT) \
		--def build/$(KIT)/$(LOOP_STAGE)/dsp_core.def \
		--sdc constraints/$(KIT)/flow.sdc \
		$(if $(LOOP_SPEF),--spef $(LOOP_SPEF)) $(LOOP_PROPAGATED) \
		--work $(LOOP_DIR) --threads 4
