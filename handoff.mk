# views of each macro for the chip, from the routed database of the ECO stage, the last
# layout stage. The views read that stage's files and do not run it: make eco first.
.PHONY: handoff check-handoff integration-tables pin-tables clock-tables capacitance-tables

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

# scratch output of the checks, and the run that the generated tables of the integration
# notes name: give HANDOFF_RUN="name" when the tables are written from a recorded run
HANDOFF_CHECK = $(HANDOFF_BUILD)/handoff_check
HANDOFF_RUN ?= working build of commit $(shell git rev-parse --short HEAD 2>/dev/null)

# the kits' KLayout technologies, which name the GDS layers of pins and labels
HANDOFF_LYT_asap7 = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_LYT_ihp = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt

HANDOFF_SCRIPTS = $(sort $(wildcard flow/lib/*.tcl)) flow/stages/abstract.tcl flow/stages/timing_model.tcl flow/stages/constraints.tcl

handoff: $(foreach kit,$(HANDOFF_KITS),handoff-$(kit))
check-handoff: $(foreach kit,$(HANDOFF_KITS),check-handoff-$(kit))

# the generated tables of the integration notes (doc/integration.rst includes them): the
# sample bus's pins from the routed DEF, the clock latency of the routed block, and the
# pin capacitance of the timing models
integration-tables: pin-tables clock-tables capacitance-tables
pin-tables: $(foreach kit,$(HANDOFF_KITS),pin-table-$(kit))
clock-tables: $(foreach kit,$(HANDOFF_KITS),clock-table-$(kit))
capacitance-tables: $(foreach kit,$(HANDOFF_KITS),capacitance-table-$(kit))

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

# the abstract against the DEF and the GDS, the pin table of the integration notes against
# the GDS and the LEF, then every port of the slow and fast models against the block's own
# timing (checks/timing_views.py says what is compared); the typical model is read by OpenSTA
check-handoff-$(1): $$(HANDOFF_VIEWS_$(1)) checks/handoff_lef.py checks/handoff_gds.py checks/timing_views.py checks/liberty_file.py doc/integration_pins_$(1).rst
	$(PYTHON) checks/handoff_lef.py $(HANDOFF_BUILD)/$(1)/eco/dsp_core.def $(HANDOFF_BUILD)/$(1)/handoff/dsp_core.lef
	$(PYTHON) checks/handoff_gds.py --lef $(HANDOFF_BUILD)/$(1)/handoff/dsp_core.lef --gds $(HANDOFF_BUILD)/$(1)/handoff/dsp_core.gds \
	  --lyt $(HANDOFF_LYT_$(1)) --pin-table doc/integration_pins_$(1).rst
	$(PYTHON) checks/timing_views.py --sta "$(STA)" --work $(HANDOFF_CHECK)/$(1) \
	  --netlist $(HANDOFF_BUILD)/$(1)/handoff/dsp_core.v --sdc $(HANDOFF_BUILD)/$(1)/handoff/dsp_core.sdc --setup flow/$(1)/setup.tcl \
	  $(foreach corner,slow fast,--corner $(corner) $(HANDOFF_BUILD)/$(1)/handoff/dsp_core_$(corner).lib $(HANDOFF_BUILD)/$(1)/handoff/dsp_core_$(corner).spef) \
	  --read $(HANDOFF_BUILD)/$(1)/handoff/dsp_core_typical.lib

# the tables of the integration notes, written into doc/ and committed
.PHONY: pin-table-$(1) clock-table-$(1) capacitance-table-$(1)
pin-table-$(1): checks/pin_table.py
	$(PYTHON) checks/pin_table.py $(HANDOFF_BUILD)/$(1)/eco/dsp_core.def doc/integration_pins_$(1).rst --kit $(1) \
	  --run "$(HANDOFF_RUN)" --source build/$(1)/eco/dsp_core.def

clock-table-$(1): $$(HANDOFF_VIEWS_$(1)) checks/clock_latency.py
	$(PYTHON) checks/clock_latency.py doc/integration_clocks_$(1).rst --kit $(1) --run "$(HANDOFF_RUN)" --sta "$(STA)" \
	  --work $(HANDOFF_CHECK)/$(1) --source build/$(1)/handoff \
	  --netlist $(HANDOFF_BUILD)/$(1)/handoff/dsp_core.v --sdc $(HANDOFF_BUILD)/$(1)/handoff/dsp_core.sdc --setup flow/$(1)/setup.tcl \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_BUILD)/$(1)/handoff/dsp_core_$(corner).spef) \
	  --cell-libs typical "$(HANDOFF_TYPICAL_LIBS_$(1))"

capacitance-table-$(1): $$(HANDOFF_VIEWS_$(1)) checks/pin_capacitance.py checks/liberty_file.py
	$(PYTHON) checks/pin_capacitance.py doc/integration_capacitance_$(1).rst --kit $(1) --run "$(HANDOFF_RUN)" \
	  --source build/$(1)/handoff $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_BUILD)/$(1)/handoff/dsp_core_$(corner).lib)
endef

# one corner of one kit: its extracted wires, copied, and its timing model, written in a
# session with that corner alone; flow/stages/derate_model.py then scales the model's
# clock-to-output and clock-tree arcs by the session's derates, which the writer leaves
# out of them, and writes the hand-off model
define handoff_corner_rules
$(HANDOFF_BUILD)/$(1)/handoff/dsp_core_$(2).spef: $(HANDOFF_BUILD)/$(1)/eco/dsp_core.def
	@mkdir -p $$(@D)
	@$$(call handoff_fresh,$$<,$(call handoff_spef_$(2),$(1)))
	cp $(call handoff_spef_$(2),$(1)) $$@

$(HANDOFF_BUILD)/$(1)/handoff/dsp_core_$(2).lib: $(HANDOFF_BUILD)/$(1)/handoff/dsp_core_$(2).spef $(HANDOFF_SDC_$(1)) $(HANDOFF_SCRIPTS) flow/stages/derate_model.py flow/$(1)/setup.tcl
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
	$(PYTHON) flow/stages/derate_model.py --derates $$(@D)/logs/timing_model_$(2).derates \
	  $$(@D)/logs/dsp_core_$(2)_written.lib $$@
endef

$(foreach kit,$(HANDOFF_KITS),$(eval $(call handoff_rules,$(kit))))
$(foreach kit,$(HANDOFF_KITS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(kit),$(corner)))))
