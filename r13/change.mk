# release 1.3: the metal-only change's edit stage (Architecture plan, section 9; issue 18,
# section 2). The change (XERR, REV 0x11) is mapped onto the spare cells of the base's
# signed-off ECO-stage database by reconnecting pins; no cell is added, removed, moved
# or resized. The routing of the touched nets is r13/route.mk's.
#   make r13-change-synth-asap7     the change's RTL synthesised (the equivalence reference)
#   make r13-change-map-asap7       the mapping table from the base, compared with the
#                                   committed r13/change/asap7_map.tsv
#   make r13-change-map-tables      the tables just made copied into r13/change/
#   make r13-change-edit-asap7      the edit: build/r13m/asap7/edit/dsp_core.{odb,def,v},
#                                   touched_nets.txt, change_report.txt
#   make r13-change-edit-place-asap7  the same on the placed base, as a dry run
#                                   (build/r13m/asap7/edit/place/)
#   make r13-change-equivalence-asap7  the edited netlist against the change's RTL
#   make r13-change-gatesim-asap7   the change's bench on the edited netlist, zero delay
#   make r13-change-faults-asap7    each own check of this file seen to fail on a bad input
#   make r13-change-test            the unit tests of r13/change
# Every <kit> is asap7 or ihp. Outputs are in build/r13m/<kit>/. The targets read the
# base's layout, the RTL copies and the change's synthesis where they are, and stop when
# one is missing: none starts the base's flow. This file reads variables of r13/r13.mk
# and r13/function.mk (R13_SRC, R13_CHANGE_SRC) and of eco/eco.mk (ECO1): include it
# after them.

R13M = $(BUILD)/r13m
# sub-makes read the same top makefile (as tools/tools.mk's do)
R13M_TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))
R13M_THREADS = 4
R13M_EDIT_SCRIPT = r13/flow/change_edit.tcl

# the kit's Liberty files of the slow corner, from which the gates' logic is read (the
# synthesis libraries of tools/tools.mk, which that file sets for one kit at a time)
R13M_LIB_DIR_asap7 = $(FLOW_HOME)/platforms/asap7/lib/NLDM
R13M_LIBS_asap7 = $(R13M_LIB_DIR_asap7)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(R13M_LIB_DIR_asap7)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(R13M_LIB_DIR_asap7)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(R13M_LIB_DIR_asap7)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(R13M_LIB_DIR_asap7)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
R13M_LIBS_ihp = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

R13M_KITS = asap7 ihp
.PHONY: r13-change-map-tables r13-change-test

# a file that this file reads but does not make: the base's layout (make r13-layout),
# the copies of the RTL (make r13-src r13-change-src) and the change's synthesis; a
# missing one stops the target, which never starts the base's flow
r13m_need = @for file in $(1); do test -e $$file || { echo "r13-change: $$file is missing"; exit 1; }; done

define r13m_rules
.PHONY: r13-change-synth-$(1) r13-change-map-$(1) r13-change-edit-$(1) r13-change-edit-place-$(1) \
	r13-change-equivalence-$(1) r13-change-edit-run-$(1)

# the change's RTL, synthesised as the base's is (r13/r13.mk), in a folder of its own
r13-change-synth-$(1): $(R13_CHANGE_SRC)/stamp $(ECO1)/$(1)/synth.sdc
	$$(MAKE) -f $(R13M_TOP_MAKEFILE) synth KIT=$(1) SYNTH_DIR=$(R13M)/$(1)/synth DESIGN_JSON=designs/dsp_core_$(1)_r13m.json \
	  SYNTH_SDC=$(ECO1)/$(1)/synth.sdc SYNTH_THREADS=$(R13M_THREADS)

# the table from the base's ECO stage (its netlist and DEF), the placement's spare
# record and the base's RTL (bundle layout, STATUS address), compared with the committed
# table, which must be the one the base gives now
r13-change-map-$(1):
	$$(call r13m_need,$(BUILD)/$(1)_r13/eco/dsp_core.v $(BUILD)/$(1)_r13/eco/dsp_core.def \
	  $(BUILD)/$(1)_r13/place/spares.txt $(R13_SRC)/stamp)
	@mkdir -p $(R13M)/$(1)/edit
	$$(PYTHON) r13/change/map_change.py --kit $(1) --netlist $(BUILD)/$(1)_r13/eco/dsp_core.v \
	  --def $(BUILD)/$(1)_r13/eco/dsp_core.def --spares $(BUILD)/$(1)_r13/place/spares.txt \
	  --rtl $(R13_SRC)/rtl $$(foreach lib,$(R13M_LIBS_$(1)),--lib $$(lib)) --out $(R13M)/$(1)/edit/map.tsv \
	  > $(R13M)/$(1)/edit/map.log 2>&1 || (cat $(R13M)/$(1)/edit/map.log; rm -f $(R13M)/$(1)/edit/map.tsv; exit 1)
	cat $(R13M)/$(1)/edit/map.log
	cmp $(R13M)/$(1)/edit/map.tsv r13/change/$(1)_map.tsv \
	  || (echo "r13/change/$(1)_map.tsv is not the table of the base now: make r13-change-map-tables"; exit 1)

# the edit of the signed-off base's ECO-stage database by the committed table, with
# the timing indication read on the release 1.1 constraints and the change's crossing
r13-change-edit-run-$(1):
	$$(call r13m_need,$(BUILD)/$(1)_r13/eco/dsp_core.odb $(ECO1)/$(1)/flow.sdc)
	@mkdir -p $(R13M)/$(1)/edit
	@flop=$$$$(awk -F'\t' '$$$$1 == "xerr_next" {print $$$$3}' r13/change/$(1)_map.tsv); \
	  grep -q "{$$$$flop}" r13/change/$(1).sdc \
	  || { echo "r13/change/$(1).sdc does not name the table's XERR flop $$$$flop"; exit 1; }
	cat $(ECO1)/$(1)/flow.sdc r13/change/$(1).sdc > $(R13M)/$(1)/edit/timing.sdc
	KIT=$(1)_r13 PREVIOUS=$(BUILD)/$(1)_r13/eco/dsp_core.odb CHANGE_MAP=r13/change/$(1)_map.tsv \
	RESULTS=$(R13M)/$(1)/edit REPORTS=$(R13M)/$(1)/edit TIMING_SDC=$(R13M)/$(1)/edit/timing.sdc \
	LAYOUT_THREADS=$(R13M_THREADS) $$(LAYOUT_RUN) $(R13M_EDIT_SCRIPT) > $(R13M)/$(1)/edit/stage.log 2>&1 \
	  || (tail -n 20 $(R13M)/$(1)/edit/stage.log; exit 1)
	grep -E "^(cells_|nets_)" $(R13M)/$(1)/edit/change_report.txt

# the table checked first, then the edit
r13-change-edit-$(1):
	$$(MAKE) -f $(R13M_TOP_MAKEFILE) r13-change-map-$(1)
	$$(MAKE) -f $(R13M_TOP_MAKEFILE) r13-change-edit-run-$(1)

# the dry run on the placed base: its own table (net names may differ from the routed
# base's), then the edit, in build/r13m/<kit>/edit/place
r13-change-edit-place-$(1):
	$$(call r13m_need,$(BUILD)/$(1)_r13/place/dsp_core.odb $(BUILD)/$(1)_r13/place/dsp_core.v \
	  $(BUILD)/$(1)_r13/place/dsp_core.def $(BUILD)/$(1)_r13/place/spares.txt $(R13_SRC)/stamp)
	@mkdir -p $(R13M)/$(1)/edit/place
	$$(PYTHON) r13/change/map_change.py --kit $(1) --netlist $(BUILD)/$(1)_r13/place/dsp_core.v \
	  --def $(BUILD)/$(1)_r13/place/dsp_core.def --spares $(BUILD)/$(1)_r13/place/spares.txt \
	  --rtl $(R13_SRC)/rtl $$(foreach lib,$(R13M_LIBS_$(1)),--lib $$(lib)) \
	  --out $(R13M)/$(1)/edit/place/map.tsv > $(R13M)/$(1)/edit/place/map.log 2>&1 \
	  || (cat $(R13M)/$(1)/edit/place/map.log; exit 1)
	KIT=$(1)_r13 PREVIOUS=$(BUILD)/$(1)_r13/place/dsp_core.odb CHANGE_MAP=$(R13M)/$(1)/edit/place/map.tsv \
	RESULTS=$(R13M)/$(1)/edit/place REPORTS=$(R13M)/$(1)/edit/place \
	LAYOUT_THREADS=$(R13M_THREADS) $$(LAYOUT_RUN) $(R13M_EDIT_SCRIPT) > $(R13M)/$(1)/edit/place/stage.log 2>&1 \
	  || (tail -n 20 $(R13M)/$(1)/edit/place/stage.log; exit 1)
	grep -E "^(cells_|nets_)" $(R13M)/$(1)/edit/place/change_report.txt

# the edited netlist against the change's RTL by the project's equivalence step, with
# the change's synthesis stages as hints, their ladder naming XERR's spare flop
r13-change-equivalence-$(1):
	$$(MAKE) -f $(R13M_TOP_MAKEFILE) r13-change-equivalence-run R13M_KIT=$(1) R13M_EQ_NETLIST=$(R13M)/$(1)/edit/dsp_core.v \
	  R13M_EQ_MAP=r13/change/$(1)_map.tsv R13M_EQ_DIR=$(R13M)/$(1)/edit
endef

$(foreach kit,$(R13M_KITS),$(eval $(call r13m_rules,$(kit))))

# one equivalence run: R13M_KIT, the netlist, the table it was edited by, and the folder
# that takes eqcheck_hints/ and eqcheck/ (make equivalence-place, tools/checks.mk)
.PHONY: r13-change-equivalence-run
r13-change-equivalence-run:
	$(call r13m_need,$(R13M_EQ_NETLIST) $(R13M_EQ_MAP) $(R13M)/$(R13M_KIT)/synth/stages/ladder.txt \
	  $(BUILD)/$(R13M_KIT)_r13/place/spares.txt)
	rm -rf $(R13M_EQ_DIR)/eqcheck_hints
	mkdir -p $(R13M_EQ_DIR)/eqcheck_hints
	cp -r $(R13M)/$(R13M_KIT)/synth/stages $(R13M_EQ_DIR)/eqcheck_hints/stages
	$(PYTHON) r13/change/eqcheck_ladder.py --ladder $(R13M)/$(R13M_KIT)/synth/stages/ladder.txt \
	  --netlist $(R13M_EQ_NETLIST) --map $(R13M_EQ_MAP) --spares $(BUILD)/$(R13M_KIT)_r13/place/spares.txt \
	  --out $(R13M_EQ_DIR)/eqcheck_hints/stages/ladder.txt --record $(R13M_EQ_DIR)/eqcheck_hints/register_map.tsv
	$(MAKE) -f $(R13M_TOP_MAKEFILE) equivalence-place KIT=$(R13M_KIT) DESIGN_JSON=designs/dsp_core_$(R13M_KIT)_r13m.json \
	  SYNTH_DIR=$(R13M_EQ_DIR)/eqcheck_hints EQ_PLACE_NETLIST=$(R13M_EQ_NETLIST) \
	  EQ_PLACE_DIR=$(R13M_EQ_DIR)/eqcheck CHECK_THREADS=$(R13M_THREADS)

# each kit's table just made by r13-change-map-<kit> (build/r13m/<kit>/edit/map.tsv), where
# one was made, into r13/change/<kit>_map.tsv
r13-change-map-tables:
	for kit in $(R13M_KITS); do \
	  if test -e $(R13M)/$$kit/edit/map.tsv; then cp $(R13M)/$$kit/edit/map.tsv r13/change/$${kit}_map.tsv; fi; \
	done

# the own checks of this file, each seen to fail on a bad input (exit 0 only when every
# one failed as it should):
# - map_change.py's self-check with pop's complement on the AO22's pop input;
# - the edit stage given a table whose base net for one pin is not the database's;
# - the equivalence step on three wrong edits: REV bit 0 left on its tie-low, pop's
#   complement for pop, hold_wdata[3]'s complement in the clear
R13M_FAULTS = $(R13M)/$(R13M_KIT)/edit/faults
R13M_MUTANTS = rev_kept pop_inverted clear_inverted
.PHONY: r13-change-faults-run
r13-change-faults-asap7 r13-change-faults-ihp: r13-change-faults-%:
	$(MAKE) -f $(R13M_TOP_MAKEFILE) r13-change-faults-run R13M_KIT=$*

r13-change-faults-run:
	$(call r13m_need,r13/change/$(R13M_KIT)_map.tsv $(BUILD)/$(R13M_KIT)_r13/eco/dsp_core.odb \
	  $(BUILD)/$(R13M_KIT)_r13/eco/dsp_core.v $(R13M)/$(R13M_KIT)/synth/stages/ladder.txt)
	rm -rf $(R13M_FAULTS)
	mkdir -p $(R13M_FAULTS)
	$(PYTHON) r13/change/faults.py --table r13/change/$(R13M_KIT)_map.tsv --out $(R13M_FAULTS) \
	  --kit $(R13M_KIT) --netlist $(BUILD)/$(R13M_KIT)_r13/eco/dsp_core.v \
	  --def $(BUILD)/$(R13M_KIT)_r13/eco/dsp_core.def --spares $(BUILD)/$(R13M_KIT)_r13/place/spares.txt \
	  --rtl $(R13_SRC)/rtl $(foreach lib,$(R13M_LIBS_$(R13M_KIT)),--lib $(lib))
	if $(PYTHON) r13/change/map_change.py --kit $(R13M_KIT) --netlist $(BUILD)/$(R13M_KIT)_r13/eco/dsp_core.v \
	    --def $(BUILD)/$(R13M_KIT)_r13/eco/dsp_core.def --spares $(BUILD)/$(R13M_KIT)_r13/place/spares.txt \
	    --rtl $(R13_SRC)/rtl $(foreach lib,$(R13M_LIBS_$(R13M_KIT)),--lib $(lib)) \
	    --fault "$$(cat $(R13M_FAULTS)/self_check_fault.txt)" --out $(R13M_FAULTS)/self_check.tsv \
	    > $(R13M_FAULTS)/self_check.log 2>&1; then \
	  echo "r13-change-faults: the self-check passed a wrong gate input"; exit 1; fi
	grep "self-check" $(R13M_FAULTS)/self_check.log
	mkdir -p $(R13M_FAULTS)/base_net
	if KIT=$(R13M_KIT)_r13 PREVIOUS=$(BUILD)/$(R13M_KIT)_r13/eco/dsp_core.odb \
	    CHANGE_MAP=$(R13M_FAULTS)/base_net.tsv RESULTS=$(R13M_FAULTS)/base_net REPORTS=$(R13M_FAULTS)/base_net \
	    LAYOUT_THREADS=$(R13M_THREADS) $(LAYOUT_RUN) $(R13M_EDIT_SCRIPT) > $(R13M_FAULTS)/base_net/stage.log 2>&1; then \
	  echo "r13-change-faults: the edit stage took a table made for another base"; exit 1; fi
	grep "change_edit: .* is on" $(R13M_FAULTS)/base_net/stage.log
	test ! -e $(R13M_FAULTS)/base_net/dsp_core.odb
	for mutant in $(R13M_MUTANTS); do \
	  mkdir -p $(R13M_FAULTS)/$$mutant; \
	  KIT=$(R13M_KIT)_r13 PREVIOUS=$(BUILD)/$(R13M_KIT)_r13/eco/dsp_core.odb \
	    CHANGE_MAP=$(R13M_FAULTS)/$$mutant.tsv RESULTS=$(R13M_FAULTS)/$$mutant REPORTS=$(R13M_FAULTS)/$$mutant \
	    LAYOUT_THREADS=$(R13M_THREADS) $(LAYOUT_RUN) $(R13M_EDIT_SCRIPT) > $(R13M_FAULTS)/$$mutant/stage.log 2>&1 \
	    || { echo "r13-change-faults: the edit of mutant $$mutant did not run"; exit 1; }; \
	  if $(MAKE) -f $(R13M_TOP_MAKEFILE) r13-change-equivalence-run R13M_KIT=$(R13M_KIT) R13M_EQ_NETLIST=$(R13M_FAULTS)/$$mutant/dsp_core.v \
	      R13M_EQ_MAP=$(R13M_FAULTS)/$$mutant.tsv R13M_EQ_DIR=$(R13M_FAULTS)/$$mutant \
	      > $(R13M_FAULTS)/$$mutant/equivalence.log 2>&1; then \
	    echo "r13-change-faults: mutant $$mutant proved equivalent"; exit 1; fi; \
	  grep -h "Verdict" $(R13M_FAULTS)/$$mutant/eqcheck/eqcheck/eqcheck.out | sed "s/^/$$mutant: /" | cut -c1-160; \
	done
	echo "r13-change-faults: every check failed on its bad input"

# unit tests of r13/change (small netlists made in the tests)
r13-change-test:
	$(PYTHON) -m pytest -q r13/change/tests

# the change's bench on the edited netlist, zero delay (-nospecify), each case file of
# the design file's bench plus rev (REV 0x11); the XERR cases are in xread. The kit's
# cell models are copied as checks/checks.mk copies them. R13M_SIM_NETLIST names another
# netlist (the base's, to see the bench fail on it), R13M_SIM_DIR another folder
R13M_SIM_TESTS = rev xread workload alu_shifter mac lsu collide stall_lsu gaps_stalls register_port reset \
	port_reset random
R13M_ASAP7_MODEL_FAMILIES = AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
	SIMPLE_RVT_TT_201020
.PHONY: r13-change-gatesim-asap7 r13-change-gatesim-ihp
r13-change-gatesim-asap7 r13-change-gatesim-ihp: r13-change-gatesim-%:
	$(call r13m_need,$(or $(R13M_SIM_NETLIST),$(R13M)/$*/edit/dsp_core.v) $(R13_CHANGE_SRC)/stamp)
	rm -rf $(or $(R13M_SIM_DIR),$(R13M)/$*/edit/sim)
	mkdir -p $(or $(R13M_SIM_DIR),$(R13M)/$*/edit/sim)/models
	if test $* = asap7; then \
	  for family in $(R13M_ASAP7_MODEL_FAMILIES); do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$$family.v \
	      > $(or $(R13M_SIM_DIR),$(R13M)/$*/edit/sim)/models/$${family}_L.v; \
	  done; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v \
	    > $(or $(R13M_SIM_DIR),$(R13M)/$*/edit/sim)/models/physical_L.v; \
	else \
	  cp $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v $(or $(R13M_SIM_DIR),$(R13M)/$*/edit/sim)/models/; \
	fi
	status=0; \
	for test in $(R13M_SIM_TESTS); do \
	  $(POPPY) sim --timescale 1ns/1ps --threads $(R13M_THREADS) --seed 1 -nospecify --top dsp_core_tb \
	    $(or $(R13M_SIM_DIR),$(R13M)/$*/edit/sim)/models/*.v $(R13_CHANGE_SRC)/rtl/dsp_pkg.sv \
	    $(or $(R13M_SIM_NETLIST),$(R13M)/$*/edit/dsp_core.v) \
	    $(R13_CHANGE_SRC)/tb/dsp_core_tb_memory.sv $(R13_CHANGE_SRC)/tb/dsp_core_tb.sv \
	    +test=$$test +cfg_period_ns=$(R13M_CFG_NS_$*) +cases=$(R13_CHANGE_SRC)/tests/cases \
	    > $(or $(R13M_SIM_DIR),$(R13M)/$*/edit/sim)/$$test.log 2>&1; \
	  result=$$?; \
	  echo "$$test: exit $$result, $$(tail -n 1 $(or $(R13M_SIM_DIR),$(R13M)/$*/edit/sim)/$$test.log)"; \
	  if test $$result -ne 0 || ! tail -n 1 $(or $(R13M_SIM_DIR),$(R13M)/$*/edit/sim)/$$test.log | grep -q "^BENCH PASS"; then status=1; fi; \
	done; \
	exit $$status

# the bench's cfg_clk period by kit, in ns, as the design files' plusargs give it
R13M_CFG_NS_asap7 = 10
R13M_CFG_NS_ihp = 20
