# simulator and equivalence commands of the project's own checks (checks/checks.mk)
.PHONY: scan-flush reset-x equivalence-place equivalence-place-job

CHECK_THREADS ?= 4
CHECK_SEED ?= 1

# shift periods (Interface, section 1.1), in ps
SHIFT_CLK_PS_asap7 = 10000
SHIFT_CLK_PS_ihp = 40000
SHIFT_CFG_CLK_PS_asap7 = 10000
SHIFT_CFG_CLK_PS_ihp = 40000

# functional periods, in ns
FUNC_CLK_NS_asap7 = 1.01725
FUNC_CLK_NS_ihp = 5.08626
FUNC_CFG_CLK_NS_asap7 = 10
FUNC_CFG_CLK_NS_ihp = 20

SIM_OPTIONS = --timescale 1ns/1ps --threads $(CHECK_THREADS) --seed $(CHECK_SEED)

# scan shift through every chain of a netlist: the placed one, or FLUSH_STAGE=final
FLUSH_STAGE ?= place
FLUSH_NETLIST ?= build/$(KIT)/$(FLUSH_STAGE)/dsp_core.v
FLUSH_REPORT ?= build/$(KIT)/place/scan_chains.txt
FLUSH_DIR ?= build/checks/$(KIT)/scan_flush_$(FLUSH_STAGE)

scan-flush: check-models
	mkdir -p $(FLUSH_DIR)
	$(PYTHON) checks/scan_flush_header.py $(FLUSH_REPORT) $(FLUSH_DIR)/scan_flush_chains.svh
	$(POPPY) sim $(SIM_OPTIONS) -nospecify +incdir+$(FLUSH_DIR) \
		-G CLK_PERIOD_PS=$(SHIFT_CLK_PS_$(KIT)) -G CFG_CLK_PERIOD_PS=$(SHIFT_CFG_CLK_PS_$(KIT)) \
		--top scan_flush_tb $(CELL_MODELS) $(FLUSH_NETLIST) tb/scan_flush_tb.sv \
		> $(FLUSH_DIR)/flush.log 2>&1; \
		status=$$?; \
		grep "scan_flush" $(FLUSH_DIR)/flush.log; \
		test $$status -eq 0 && grep -q "^scan_flush: pass" $(FLUSH_DIR)/flush.log

# four-state run from an unknown state through both resets: the RTL, or a netlist
# given as RESET_NETLIST; the RTL's clock gate wrappers need the kit's cell models too
RESET_NETLIST ?=
RESET_NAME = $(if $(RESET_NETLIST),netlist,rtl)
RESET_DIR ?= build/checks/$(KIT)/reset_x_$(RESET_NAME)
RESET_SOURCES = -nospecify $(CELL_MODELS) $(if $(RESET_NETLIST),rtl/dsp_pkg.sv $(RESET_NETLIST),$(SYNTH_FILES))

reset-x: check-models
	mkdir -p $(RESET_DIR)
	$(POPPY) sim $(SIM_OPTIONS) --top reset_x_tb $(RESET_SOURCES) tb/reset_x_tb.sv \
		+clk_period_ns=$(FUNC_CLK_NS_$(KIT)) +cfg_period_ns=$(FUNC_CFG_CLK_NS_$(KIT)) \
		> $(RESET_DIR)/reset_x.log 2>&1; \
		status=$$?; \
		grep "reset_x" $(RESET_DIR)/reset_x.log | head -30; \
		test $$status -eq 0 && grep -q "^reset_x: pass" $(RESET_DIR)/reset_x.log

# equivalence of the placed netlist (chains stitched) and the RTL, with the job writer of
# synthesis; the netlist and the synthesis hints are copied into a folder of the check's own
EQ_PLACE_DIR = build/checks/$(KIT)/eqcheck_place
EQ_PLACE_NETLIST ?= build/$(KIT)/place/dsp_core.v
EQ_PLACE_WALL_S ?= 3600
EQ_PLACE_LIBS = $(SYNTH_LIBS) $(if $(filter asap7,$(KIT)),$(subst _LVT_,_SLVT_,$(SYNTH_LIBS)))

# cells without logic, which the libraries do not hold
EQ_IGNORED_asap7 = TAPCELL_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
EQ_IGNORED_ihp = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8
EQ_IGNORED_LIST = $(subst $(space),$(comma) ,$(foreach cell,$(EQ_IGNORED_$(KIT)),'$(cell)'))
space := $(subst ,, )
comma := ,

# the synthesis folder is only read, for its hints: this check never starts synthesis
equivalence-place-job:
	rm -rf $(EQ_PLACE_DIR)
	mkdir -p $(EQ_PLACE_DIR)/eqcheck
	cp $(EQ_PLACE_NETLIST) $(EQ_PLACE_DIR)/dsp_core.v
	cp -r $(SYNTH_DIR)/stages $(EQ_PLACE_DIR)/stages
	$(GATESYN) ref --top dsp_core $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(EQ_PLACE_DIR)/eqcheck/ref.findings \
		-o $(EQ_PLACE_DIR)/eqcheck/ref.v $(EQCHECK_SOURCES) > $(EQ_PLACE_DIR)/ref.log 2>&1 \
		|| (tail -20 $(EQ_PLACE_DIR)/ref.log; exit 1)
	$(PYTHON) tools/eqcheck_job.py --synth-dir $(EQ_PLACE_DIR) --libs "$(EQ_PLACE_LIBS)" \
		--threads $(CHECK_THREADS) --wall-seconds $(EQ_PLACE_WALL_S)
	echo "ignored_cells: [$(EQ_IGNORED_LIST)]" >> $(EQ_PLACE_DIR)/eqcheck/job.yaml

# eqcheck refuses paths through links and inputs in its working folder; only exit 0 passes
equivalence-place: equivalence-place-job
	cd $(realpath $(EQ_PLACE_DIR)) && $(EQCHECK) --config eqcheck/job.yaml > eqcheck/eqcheck.out 2>&1; \
		status=$$?; \
		tail -3 eqcheck/eqcheck.out; \
		echo "equivalence-place: exit $$status"; \
		exit $$status
