# Release 1.5, section 1: where the power goes on ASAP7, and the forecasts of section 2
# (Architecture plan, section 11; design review, DR-24). Release 1.4's method (r14/power.mk)
# on the ASAP7 release 1.3 base dsp_core_asap7_r13 and on the level dsp_core_asap7_lp, with
# release 1.4's scripts (their ASAP7 options) and the scripts of r15/power/. Included from
# r15/r15.mk; reads $(PYTHON), $(BUILD) and $(FLOW_HOME) as the other makefiles do.
#   make r15-power-windows   the windows of the ASAP7 bench runs (cfg_period_ns=10, clk
#                            1.01725 ns), by an RTL simulation of the locked bench with release
#                            1.4's probe bound into dsp_core and the ASAP7 cell models
#                            (r14/power/windows.py --models r15/power/cell_models_asap7.sv):
#                            build/r15/power/windows.json (about 30 s)
#   make r15-power-configs   the window configurations signoff/power/dsp_core_asap7_{r13,lp}_*.toml,
#                            written anew from each level's configuration and windows
#                            (r14/power/window_configs.py with the ASAP7 limits and corner TT)
#   make r15-power-r13       the base: its whole workload run and the five window runs, each
#                            `signoff run --only power` into build/r15/power/r13_<name>, one
#                            after another; the clock-pin split of each, the window checks and
#                            the tables (about 25 minutes: 3 to 5 minutes a run)
#   make r15-power-lp        the same on the level dsp_core_asap7_lp, once its routed DEF and
#                            configuration exist; its windows are found anew on its design file
#   make r15-power-tables    the tables and checks alone, from runs already made (the level's
#                            too, when all its runs exist, and the level beside the base:
#                            r15/power/compare.py); copies them to runs/excerpts/
#   make r15-power-fit       the base's whole run, its split (flip-flops and clock gates) and the
#                            least-squares fit of the flip-flops' power on their CLK, D and Q
#                            toggles and of the clock gates' on their open share
#                            (r15/power/flop_fit.py)
#   make r15-power-forecast  the forecasts of section 2 priced on that fit: release 1.4's RTL
#                            measures (a to c, f1 to f6) by RTL simulation of the ASAP7
#                            workload run on release 1.3's change and on release 1.4 with the
#                            ASAP7 wrappers (r14/function/forecast.py --fit), the D nets'
#                            drivers of the isolated registers (r15/power/d_drivers.py), a
#                            clock gate per spare island (r15/power/island_gate.py) and a power
#                            recovery stage (r15/power/recovery.py); writes
#                            runs/excerpts/r15_forecast.txt
#   make r15-power-faults    each script of this file run on a bad input: each must fail
# Sign-off runs one at a time: run these targets alone, with no other `signoff run` going.
# A run is made again when its configuration, the level's routed DEF or the windows change.

R15_POWER = $(BUILD)/r15/power
R15_POWER_THREADS ?= 4
# the kit's typical NLDM libraries of the Vt flavours that the levels use (LVT by default,
# SLVT where a path needs it), read where they lie
R15_POWER_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
R15_POWER_LIB = $(foreach vt,LVT SLVT,$(R15_POWER_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(R15_POWER_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(R15_POWER_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(R15_POWER_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	$(R15_POWER_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
# the kit's flip-flop and clock-gate masters, for the split
R15_POWER_SPLIT_KIT = SPLIT_FLOPS="SDF* DFF* ASYNC_DFF*" SPLIT_GATE_CELLS="ICG*"

# the base: its configuration, design file, routed netlist and DEF, RTL folder
R15_POWER_CONFIG_r13 = signoff/dsp_core_asap7_r13.toml
R15_POWER_DESIGN_r13 = designs/dsp_core_asap7_r13.json
R15_POWER_NETLIST_r13 = $(BUILD)/asap7_r13/eco/dsp_core.v
R15_POWER_DEF_r13 = $(BUILD)/asap7_r13/eco/dsp_core.def
R15_POWER_RTL_r13 = $(BUILD)/r13/src/rtl

# ---- the base's whole run, the split and the fit -----------------------------------------
.PHONY: r15-power-fit r15-power-forecast

$(R15_POWER)/r13_whole/report.json: $(R15_POWER_CONFIG_r13) $(R15_POWER_DEF_r13)
	mkdir -p $(R15_POWER)
	signoff run $(R15_POWER_CONFIG_r13) --only power -j $(R15_POWER_THREADS) \
	  --out $(R15_POWER)/r13_whole > $(R15_POWER)/r13_whole.log 2>&1 \
	  || (tail -n 20 $(R15_POWER)/r13_whole.log; exit 1)
	tail -n 4 $(R15_POWER)/r13_whole.log

# the split of one run: each flip-flop's clock-pin part, and each clock gate closed
$(R15_POWER)/split/%.tsv: $(R15_POWER)/%/report.json r14/power/flop_split.tcl
	mkdir -p $(R15_POWER)/split
	SPLIT_RUN=$(R15_POWER)/$* SPLIT_OUT=$@ SPLIT_LIB="$(R15_POWER_LIB)" $(R15_POWER_SPLIT_KIT) \
	  SPLIT_GATES_OUT=$(R15_POWER)/split/$*_gates.tsv \
	  openroad -no_splash -no_init -threads $(R15_POWER_THREADS) -exit r14/power/flop_split.tcl \
	  > $(R15_POWER)/split/$*.log 2>&1 || (tail -n 5 $(R15_POWER)/split/$*.log; exit 1)

$(R15_POWER)/fit/fit_r13_whole.json: $(R15_POWER)/r13_whole/report.json r15/power/flop_fit.py
	$(PYTHON) r15/power/flop_fit.py --run $(R15_POWER)/r13_whole --out $@ --text $(R15_POWER)/fit/fit_r13_whole.txt

r15-power-fit: $(R15_POWER)/fit/fit_r13_whole.json $(R15_POWER)/split/r13_whole.tsv

# ---- the forecasts ----------------------------------------------------------------------
# release 1.4's RTL measures: the ASAP7 workload run (cfg_period_ns=10, the design's clk) in
# RTL simulation on release 1.3's change (build/r13/change_src) and release 1.4
# (build/r14/src), each with the ASAP7 wrappers and the kit's cell models, priced on the fit
R15_FORECAST = $(R15_POWER)/forecast
# the isolated registers of measures f1 to f6 (r14/rtl.patch), for their D nets' drivers
R15_ISOLATED_GROUPS = \
	"f1=u_cl?.u_regfile.g_entry[*].value[*]" \
	"f2=u_cl?.u_lsu.u_return.g_entry[*].word[*]" \
	"f3=u_cl?.u_lsu.g_address_register[*].base_value[*]|u_cl?.u_lsu.g_address_register[*].length_value[*]" \
	"f4=u_cl?.u_mac.g_addend[*].addend[*]" \
	"f5=u_buf?.tail[*]" \
	"f6=u_control.xrd_q?[*]"

# a power recovery stage, estimated on the base (r15/power/recovery.tcl): each cell one size
# down where the setup slack at SS (the kit's SS Liberty, the ECO stage's slow extraction, the
# level's constraints in func) stays R15_RECOVER_GUARD above the kept margin of +54.5 ps, then
# priced at TT with the whole run's activity (about 4 minutes)
R15_POWER_LIB_SS = $(subst _TT_,_SS_,$(R15_POWER_LIB))
R15_RECOVER_FLOOR = 0.0545
R15_RECOVER_GUARD = 0.02
R15_RECOVER_SPEF_r13 = $(BUILD)/asap7_r13/eco/dsp_core_slow.spef
R15_RECOVER_SDC = constraints/asap7/flow.sdc eco/constraints/asap7.sdc

$(R15_POWER)/recovery/r13_swaps.txt: $(R15_POWER)/r13_whole/report.json r15/power/recovery.tcl $(R15_RECOVER_SPEF_r13)
	mkdir -p $(@D)
	RECOVER_PHASE=ss RECOVER_RUN=$(R15_POWER)/r13_whole RECOVER_LIBS="$(R15_POWER_LIB_SS)" RECOVER_OUT=$@ \
	  RECOVER_SPEF_SS=$(R15_RECOVER_SPEF_r13) RECOVER_SDC="$(R15_RECOVER_SDC)" RECOVER_FLOOR=$(R15_RECOVER_FLOOR) \
	  RECOVER_GUARD=$(R15_RECOVER_GUARD) openroad -no_splash -no_init -threads $(R15_POWER_THREADS) \
	  -exit r15/power/recovery.tcl > $(R15_POWER)/recovery/r13_ss.log 2>&1 \
	  || (grep -v STA-1212 $(R15_POWER)/recovery/r13_ss.log | tail -n 5; exit 1)

$(R15_POWER)/recovery/r13_power.tsv: $(R15_POWER)/recovery/r13_swaps.txt
	RECOVER_PHASE=tt RECOVER_RUN=$(R15_POWER)/r13_whole RECOVER_LIBS="$(R15_POWER_LIB)" RECOVER_OUT=$@ \
	  RECOVER_SWAPS=$< openroad -no_splash -no_init -threads $(R15_POWER_THREADS) \
	  -exit r15/power/recovery.tcl > $(R15_POWER)/recovery/r13_tt.log 2>&1 \
	  || (grep -v STA-1212 $(R15_POWER)/recovery/r13_tt.log | tail -n 5; exit 1)

r15-power-forecast: r15-power-fit r14-src r13-change-src r13-function-models $(R15_POWER)/recovery/r13_power.tsv
	$(PYTHON) r14/function/forecast.py --design $(R15_POWER_DESIGN_r13) --models $(R13_MODELS)/asap7 \
	  --gold $(R13_CHANGE_SRC) --gate $(R14_SRC) --threads $(R15_POWER_THREADS) \
	  --fit $(R15_POWER)/fit/fit_r13_whole.json --cfg-period-ns 10 --out $(R15_FORECAST) \
	  > $(R15_FORECAST).log 2>&1 || { tail -n 5 $(R15_FORECAST).log; exit 1; }
	$(PYTHON) r15/power/d_drivers.py --netlist $(R15_POWER_NETLIST_r13) --lib $(R15_POWER_LIB) \
	  --run $(R15_POWER)/r13_whole --isolation $(R15_FORECAST)/forecast_isolation.txt \
	  $(foreach group,$(R15_ISOLATED_GROUPS),--group $(group)) --out $(R15_FORECAST)/d_drivers.txt
	$(PYTHON) r15/power/island_gate.py --run $(R15_POWER)/r13_whole --gates $(R15_POWER)/split/r13_whole_gates.tsv \
	  --lib $(R15_POWER_LIB) --out $(R15_FORECAST)/island_gate.txt
	$(PYTHON) r15/power/recovery.py --swaps $(R15_POWER)/recovery/r13_swaps.txt \
	  --power $(R15_POWER)/recovery/r13_power.tsv --run $(R15_POWER)/r13_whole --out $(R15_FORECAST)/recovery.txt
	$(PYTHON) r15/power/forecast_excerpt.py --base-report $(R15_POWER)/r13_whole/report.json \
	  --limits signoff/dsp_core_asap7_lp.limits.toml --fit $(R15_POWER)/fit/fit_r13_whole.txt \
	  --part $(R15_FORECAST)/forecast.txt --part $(R15_FORECAST)/forecast_isolation.txt \
	  --part $(R15_FORECAST)/d_drivers.txt --part $(R15_FORECAST)/island_gate.txt --part $(R15_FORECAST)/recovery.txt \
	  --out runs/excerpts/r15_forecast.txt

# ---- windows, window configurations, window runs -------------------------------------------
R15_POWER_WINDOWS = kernel readout frozen stalled empty
R15_POWER_RUNS = whole $(R15_POWER_WINDOWS)
R15_POWER_MODELS = r15/power/cell_models_asap7.sv
R15_POWER_WINDOWS_DIR_r13 = $(R15_POWER)
# the level: its configuration and design file, its last stage's netlist and DEF (the power
# recovery stage), its RTL (release 1.4's with the ASAP7 wrappers); made by the lead's files
R15_POWER_CONFIG_lp = signoff/dsp_core_asap7_lp.toml
R15_POWER_DESIGN_lp = designs/dsp_core_asap7_lp.json
R15_POWER_STAGE_lp ?= recover
R15_POWER_NETLIST_lp = $(BUILD)/asap7_lp/$(R15_POWER_STAGE_lp)/dsp_core.v
R15_POWER_DEF_lp = $(BUILD)/asap7_lp/$(R15_POWER_STAGE_lp)/dsp_core.def
R15_POWER_RTL_lp = $(BUILD)/r14/src/rtl
R15_POWER_WINDOWS_DIR_lp = $(R15_POWER)/lp
# the window configurations' options of r14/power/window_configs.py for ASAP7
R15_WINDOW_CONFIGS = $(PYTHON) r14/power/window_configs.py --limits signoff/dsp_core_asap7.limits.toml \
	--limits-name "the ASAP7 limits of releases 1.0 to 1.3" --corner TT --section "Release 1.5, section 1" \
	--makefile r15/power.mk

# a window run's configuration; the whole run is the level's own configuration
r15_power_config = $(if $(filter whole,$(2)),$(R15_POWER_CONFIG_$(1)),signoff/power/dsp_core_asap7_$(1)_$(2).toml)

.PHONY: r15-power-windows r15-power-r13 r15-power-lp r15-power-tables r15-power-configs \
	r15-power-configs-r13 r15-power-configs-lp r15-power-check-r13 r15-power-check-lp \
	r15-power-tables-r13 r15-power-tables-lp

r15-power-windows: $(R15_POWER)/windows.json

$(R15_POWER)/windows.json: r14/power/windows.py r14/power/window_probe.sv $(R15_POWER_MODELS) $(R15_POWER_DESIGN_r13)
	$(PYTHON) r14/power/windows.py --design $(R15_POWER_DESIGN_r13) --out $(R15_POWER) \
	  --threads $(R15_POWER_THREADS) --models $(R15_POWER_MODELS)

$(R15_POWER)/lp/windows.json: r14/power/windows.py r14/power/window_probe.sv $(R15_POWER_MODELS) $(R15_POWER_DESIGN_lp)
	$(PYTHON) r14/power/windows.py --design $(R15_POWER_DESIGN_lp) --out $(R15_POWER)/lp \
	  --threads $(R15_POWER_THREADS) --models $(R15_POWER_MODELS)

r15-power-configs: r15-power-configs-r13 r15-power-configs-lp
r15-power-configs-r13: $(R15_POWER)/windows.json
	$(R15_WINDOW_CONFIGS) --level $(R15_POWER_CONFIG_r13) --windows $(R15_POWER)/windows.json --out signoff/power
r15-power-configs-lp: $(R15_POWER)/lp/windows.json
	$(R15_WINDOW_CONFIGS) --level $(R15_POWER_CONFIG_lp) --windows $(R15_POWER)/lp/windows.json --out signoff/power

# one sign-off power run of a window, checked against the windows first (its configuration
# up to date, its run, start and end those of the window) so that no run is made on a window
# that the bench does not hold; the whole run of the base is the rule above. Each run's split
# is the pattern rule above.
define r15_power_run_rules
$(R15_POWER)/$(1)_$(2)/report.json: $(call r15_power_config,$(1),$(2)) $(R15_POWER_DEF_$(1)) $(R15_POWER_WINDOWS_DIR_$(1))/windows.json
	$(if $(filter whole,$(2)),,$(R15_WINDOW_CONFIGS) --level $(R15_POWER_CONFIG_$(1)) \
	  --windows $(R15_POWER_WINDOWS_DIR_$(1))/windows.json --out signoff/power --check)
	$(if $(filter whole,$(2)),,$(PYTHON) r14/power/check_windows.py --windows $(R15_POWER_WINDOWS_DIR_$(1))/windows.json \
	  --check $(2) $(call r15_power_config,$(1),$(2)) - --same-as $(R15_POWER_CONFIG_$(1)))
	mkdir -p $(R15_POWER)
	signoff run $(call r15_power_config,$(1),$(2)) --only power -j $(R15_POWER_THREADS) \
	  --out $(R15_POWER)/$(1)_$(2) > $(R15_POWER)/$(1)_$(2).log 2>&1 \
	  || (tail -n 20 $(R15_POWER)/$(1)_$(2).log; exit 1)
	tail -n 4 $(R15_POWER)/$(1)_$(2).log
endef
$(foreach run,$(R15_POWER_WINDOWS),$(eval $(call r15_power_run_rules,r13,$(run))))
$(foreach run,$(R15_POWER_RUNS),$(eval $(call r15_power_run_rules,lp,$(run))))

r15_power_splits = $(foreach run,$(R15_POWER_RUNS),$(R15_POWER)/split/$(1)_$(run).tsv)

# every run of a level read one layout (r15/power/same_layout.py: the layouts that sign-off
# exported in its runs are equal byte for byte; a level rebuilt between two runs fails), and
# the windows checked by sign-off's own activity in each run (r14/power/check_windows.py); of
# the parts' energies against the whole run's only the switching power is judged to add up
# on ASAP7: its leakage and its clock gates' internal power (in the clock network's figure)
# are state-dependent and follow each window's duties (run r15-power-r13: parts less whole
# -0.119 nJ of clock network, all of it in the gates' internal power, and +0.014 nJ of
# leakage; printed by the check, not judged)
r15_power_check = $(PYTHON) r15/power/same_layout.py $(foreach run,$(R15_POWER_RUNS),$(R15_POWER)/$(1)_$(run)) \
	> $(R15_POWER)/same_layout_$(1).log 2>&1 || { cat $(R15_POWER)/same_layout_$(1).log; exit 1; }; \
	$(PYTHON) r14/power/check_windows.py --windows $(R15_POWER_WINDOWS_DIR_$(1))/windows.json \
	$(foreach run,$(R15_POWER_WINDOWS),--check $(run) $(call r15_power_config,$(1),$(run)) $(R15_POWER)/$(1)_$(run)) \
	--same-as $(R15_POWER_CONFIG_$(1)) \
	--whole $(R15_POWER)/$(1)_whole --parts $(R15_POWER)/$(1)_kernel $(R15_POWER)/$(1)_readout \
	--linear switching_power_mw > $(R15_POWER)/check_$(1).log 2>&1 || { cat $(R15_POWER)/check_$(1).log; exit 1; }; \
	tail -n 1 $(R15_POWER)/check_$(1).log

# the tables by unit and class of every run of a level, with the flip-flops clocked in the
# kernel (busy) and in the frozen readout (r14/power/tables.py --kit asap7)
r15_power_tables = $(PYTHON) r14/power/tables.py --kit asap7 --netlist $(R15_POWER_NETLIST_$(1)) \
	--lib $(R15_POWER_LIB) --rtl $(R15_POWER_RTL_$(1)) --out $(R15_POWER)/tables_$(1) \
	$(foreach run,$(R15_POWER_RUNS),--run $(run) $(R15_POWER)/$(1)_$(run) $(R15_POWER)/split/$(1)_$(run).tsv) \
	--busy kernel --frozen frozen --whole whole > $(R15_POWER)/tables_$(1).log 2>&1 \
	|| { tail -n 5 $(R15_POWER)/tables_$(1).log; exit 1; }; \
	echo "tables of $(1) in $(R15_POWER)/tables_$(1) (log $(R15_POWER)/tables_$(1).log)"

# the tables and the window checks as excerpts of the run record (runs/excerpts/
# r15_power_<level>_*.rst and .txt), each file headed by what wrote it, and the large shares
# that a means could take, each with its size (r15/power/lines.py: runs/excerpts/
# r15_power_<level>_lines.txt)
r15_power_excerpts = $(PYTHON) r15/power/excerpts.py --level $(1) --tables $(R15_POWER)/tables_$(1) \
	--check $(R15_POWER)/check_$(1).log --windows $(R15_POWER_WINDOWS_DIR_$(1))/windows.json --out runs/excerpts \
	&& $(PYTHON) r15/power/lines.py --netlist $(R15_POWER_NETLIST_$(1)) --lib $(R15_POWER_LIB) \
	--windows $(R15_POWER_WINDOWS_DIR_$(1))/windows.json \
	--whole $(R15_POWER)/$(1)_whole $(R15_POWER)/split/$(1)_whole.tsv \
	--frozen $(R15_POWER)/$(1)_frozen $(R15_POWER)/split/$(1)_frozen.tsv --out runs/excerpts/r15_power_$(1)_lines.txt

r15-power-check-r13:
	$(call r15_power_check,r13)
r15-power-check-lp:
	$(call r15_power_check,lp)
r15-power-tables-r13:
	$(call r15_power_tables,r13)
	$(call r15_power_excerpts,r13)
r15-power-tables-lp:
	$(call r15_power_tables,lp)
	$(call r15_power_excerpts,lp)

# every run of the base one after another, then the checks and the tables
r15-power-r13: $(call r15_power_splits,r13)
	$(call r15_power_check,r13)
	$(call r15_power_tables,r13)
	$(call r15_power_excerpts,r13)

# the level's runs need its layout, design file and configuration (the lead's targets)
r15_power_lp_inputs = $(R15_POWER_CONFIG_lp) $(R15_POWER_DESIGN_lp) $(R15_POWER_NETLIST_lp) $(R15_POWER_DEF_lp)
r15-power-lp: $(if $(strip $(foreach file,$(r15_power_lp_inputs),$(if $(wildcard $(file)),,missing))),r15-power-lp-missing,$(call r15_power_splits,lp))
	$(call r15_power_check,lp)
	$(call r15_power_tables,lp)
	$(call r15_power_excerpts,lp)
	$(r15_power_compare)

# the level beside the base, by unit and class in every window (r15/power/compare.py:
# runs/excerpts/r15_power_compare.txt), from both levels' tables
r15_power_compare = $(PYTHON) r15/power/compare.py --base $(R15_POWER)/tables_r13 --level $(R15_POWER)/tables_lp \
	--runs $(R15_POWER_RUNS) --out runs/excerpts/r15_power_compare.txt > $(R15_POWER)/compare.log 2>&1 \
	|| { tail -n 3 $(R15_POWER)/compare.log; exit 1; }; echo "the level beside the base: runs/excerpts/r15_power_compare.txt"

.PHONY: r15-power-lp-missing
r15-power-lp-missing:
	@for file in $(r15_power_lp_inputs); do test -e $$file || echo "r15-power-lp: $$file is missing"; done; exit 1

r15_power_lp_made = $(filter $(words $(R15_POWER_RUNS)),$(words $(wildcard $(foreach run,$(R15_POWER_RUNS),$(R15_POWER)/split/lp_$(run).tsv))))
r15-power-tables: r15-power-check-r13 r15-power-tables-r13 $(if $(r15_power_lp_made),r15-power-check-lp r15-power-tables-lp)
	$(if $(r15_power_lp_made),$(r15_power_compare),@echo "r15-power-tables: the runs of dsp_core_asap7_lp are not all made (make r15-power-lp)")

# ---- faults ---------------------------------------------------------------------------
# each script of this file, and each ASAP7 option of release 1.4's scripts, seen to fail on a
# bad input (common rules of evidence): every line must exit non-zero, and the target fails
# if one exits 0. Inputs are copies in $(R15_POWER)/faults, made from the base's windows,
# runs and forecast (make r15-power-r13 and r15-power-forecast first). The lines:
#   windows.py         --models naming a file that does not exist
#   windows.py         the ASAP7 workload's simulation log cut short (no BENCH PASS)
#   window_configs.py  an ASAP7 window configuration edited by hand (--check)
#   check_windows.py   the kernel configuration with its window end one clk cycle late
#   flop_split.tcl     the ASAP7 options on a run folder without its activity
#   flop_fit.py        sign-off's power table cut short (a row without its fields)
#   tables.py --kit asap7  sign-off's power table cut short
#   forecast.py --fit  a fit file without its priced constants
#   d_drivers.py       a group whose pattern matches no flip-flop (a renamed register)
#   island_gate.py     a gate table without the island gate's master
#   recovery.tcl       a swap list whose old master is not the cell's
#   recovery.py        a power table whose total before is not sign-off's figure
#   forecast_excerpt.py  a forecast part without its total line
#   excerpts.py        a window check log whose checks did not all pass
#   lines.py           a window file without the workload's class counts
#   same_layout.py     the base's whole run beside one of the level's (two layouts)
#   compare.py         the level's tables with a unit row taken out
R15_POWER_FAULTS = $(R15_POWER)/faults
R15_WORKLOAD_LOG = test=workload,cfg_period_ns=10.log
r15_power_expect_fail = if $(1) > $(R15_POWER_FAULTS)/$(2).log 2>&1; then echo "r15-power-faults: $(2) passed a bad input"; exit 1; \
	else echo "r15-power-faults: $(2) failed as it must: $$(grep -v STA-1212 $(R15_POWER_FAULTS)/$(2).log | tail -n 1)"; fi
.PHONY: r15-power-faults
r15-power-faults:
	rm -rf $(R15_POWER_FAULTS)
	mkdir -p $(R15_POWER_FAULTS)/short/sim $(R15_POWER_FAULTS)/configs $(R15_POWER_FAULTS)/run_short/power \
	  $(R15_POWER_FAULTS)/run_noactivity $(R15_POWER_FAULTS)/fit
	cp $(R15_POWER)/sim/*.log $(R15_POWER_FAULTS)/short/sim/
	head -n 40 "$(R15_POWER)/sim/$(R15_WORKLOAD_LOG)" > "$(R15_POWER_FAULTS)/short/sim/$(R15_WORKLOAD_LOG)"
	cp signoff/power/dsp_core_asap7_r13_*.toml $(R15_POWER_FAULTS)/configs/
	sed -i 's/^to_ns = 3248.437$$/to_ns = 3248.400/' $(R15_POWER_FAULTS)/configs/dsp_core_asap7_r13_kernel.toml
	grep -q '^to_ns = 3248.400$$' $(R15_POWER_FAULTS)/configs/dsp_core_asap7_r13_kernel.toml
	sed 's/^to_ns = 3248.437$$/to_ns = 3249.454/' signoff/power/dsp_core_asap7_r13_kernel.toml > $(R15_POWER_FAULTS)/late_kernel.toml
	grep -q '^to_ns = 3249.454$$' $(R15_POWER_FAULTS)/late_kernel.toml
	head -n 50000 $(R15_POWER)/r13_whole/power/instances.tsv > $(R15_POWER_FAULTS)/run_short/power/instances.tsv
	printf 'u_pass.cut_row\tBUFx2_ASAP7_75t_L\t0.1\n' >> $(R15_POWER_FAULTS)/run_short/power/instances.tsv
	ln -s $(abspath $(R15_POWER)/r13_whole/activity) $(R15_POWER_FAULTS)/run_short/activity
	cp $(R15_POWER)/r13_whole/report.json $(R15_POWER_FAULTS)/run_short/
	for part in layout parasitics power; do ln -s $(abspath $(R15_POWER)/r13_whole/$$part) $(R15_POWER_FAULTS)/run_noactivity/$$part; done
	$(PYTHON) -c "import json, sys; data = json.load(open(sys.argv[1])); del data['priced']; json.dump(data, open(sys.argv[2], 'w'))" \
	  $(R15_POWER)/fit/fit_r13_whole.json $(R15_POWER_FAULTS)/fit/no_prices.json
	grep -v 'ICGx1_ASAP7_75t_L' $(R15_POWER)/split/r13_whole_gates.tsv > $(R15_POWER_FAULTS)/gates_without_icgx1.tsv
	sed '2s/\t[A-Za-z0-9_]*_ASAP7_75t_L\t/\tNAND2x1_ASAP7_75t_L\t/' $(R15_POWER)/recovery/r13_swaps.txt > $(R15_POWER_FAULTS)/swaps_wrong_master.txt
	sed '$$s/^total\t-\t[0-9.e-]*/total\t-\t0.0061/' $(R15_POWER)/recovery/r13_power.tsv > $(R15_POWER_FAULTS)/power_wrong_total.tsv
	grep -v '^forecast saving of a gate per island' $(R15_FORECAST)/island_gate.txt > $(R15_POWER_FAULTS)/island_gate.txt
	sed '$$s/.*/check_windows.py: 1 checks failed/' $(R15_POWER)/check_r13.log > $(R15_POWER_FAULTS)/check_failed.log
	@$(call r15_power_expect_fail,$(PYTHON) r14/power/windows.py --design $(R15_POWER_DESIGN_r13) --out $(R15_POWER_FAULTS)/models \
	  --models $(R15_POWER_FAULTS)/no_such_models.sv,windows_missing_models)
	@$(call r15_power_expect_fail,$(PYTHON) r14/power/windows.py --design $(R15_POWER_DESIGN_r13) --out $(R15_POWER_FAULTS)/short \
	  --reuse --models $(R15_POWER_MODELS),windows_short_log)
	@$(call r15_power_expect_fail,$(R15_WINDOW_CONFIGS) --level $(R15_POWER_CONFIG_r13) --windows $(R15_POWER)/windows.json \
	  --out $(R15_POWER_FAULTS)/configs --check,window_configs_edited)
	@$(call r15_power_expect_fail,$(PYTHON) r14/power/check_windows.py --windows $(R15_POWER)/windows.json \
	  --check kernel $(R15_POWER_FAULTS)/late_kernel.toml $(R15_POWER)/r13_kernel,check_windows_late_end)
	@$(call r15_power_expect_fail,env SPLIT_RUN=$(R15_POWER_FAULTS)/run_noactivity SPLIT_OUT=$(R15_POWER_FAULTS)/split.tsv \
	  SPLIT_LIB="$(R15_POWER_LIB)" $(R15_POWER_SPLIT_KIT) SPLIT_GATES_OUT=$(R15_POWER_FAULTS)/split_gates.tsv \
	  openroad -no_splash -no_init -exit r14/power/flop_split.tcl,flop_split_no_activity)
	@$(call r15_power_expect_fail,$(PYTHON) r15/power/flop_fit.py --run $(R15_POWER_FAULTS)/run_short \
	  --out $(R15_POWER_FAULTS)/fit/short.json,flop_fit_short_table)
	@$(call r15_power_expect_fail,$(PYTHON) r14/power/tables.py --kit asap7 --netlist $(R15_POWER_NETLIST_r13) --lib $(R15_POWER_LIB) \
	  --rtl $(R15_POWER_RTL_r13) --out $(R15_POWER_FAULTS)/tables \
	  --run whole $(R15_POWER_FAULTS)/run_short $(R15_POWER)/split/r13_whole.tsv,tables_short_table)
	@$(call r15_power_expect_fail,$(PYTHON) r14/function/forecast.py --design $(R15_POWER_DESIGN_r13) --models $(R13_MODELS)/asap7 \
	  --gold $(R13_CHANGE_SRC) --gate $(R14_SRC) --fit $(R15_POWER_FAULTS)/fit/no_prices.json --cfg-period-ns 10 \
	  --out $(R15_POWER_FAULTS)/forecast,forecast_fit_without_prices)
	@$(call r15_power_expect_fail,$(PYTHON) r15/power/d_drivers.py --netlist $(R15_POWER_NETLIST_r13) --lib $(R15_POWER_LIB) \
	  --run $(R15_POWER)/r13_whole --group "f1=u_cl?.u_regfile.g_entry[*].value_renamed[*]" \
	  --out $(R15_POWER_FAULTS)/d_drivers.txt,d_drivers_renamed_register)
	@$(call r15_power_expect_fail,$(PYTHON) r15/power/island_gate.py --run $(R15_POWER)/r13_whole \
	  --gates $(R15_POWER_FAULTS)/gates_without_icgx1.tsv --lib $(R15_POWER_LIB) --out $(R15_POWER_FAULTS)/island.txt,island_gate_no_master)
	@$(call r15_power_expect_fail,env RECOVER_PHASE=tt RECOVER_RUN=$(R15_POWER)/r13_whole RECOVER_LIBS="$(R15_POWER_LIB)" \
	  RECOVER_OUT=$(R15_POWER_FAULTS)/recovery_power.tsv RECOVER_SWAPS=$(R15_POWER_FAULTS)/swaps_wrong_master.txt \
	  openroad -no_splash -no_init -threads $(R15_POWER_THREADS) -exit r15/power/recovery.tcl,recovery_wrong_master)
	@$(call r15_power_expect_fail,$(PYTHON) r15/power/recovery.py --swaps $(R15_POWER)/recovery/r13_swaps.txt \
	  --power $(R15_POWER_FAULTS)/power_wrong_total.tsv --run $(R15_POWER)/r13_whole --out $(R15_POWER_FAULTS)/recovery.txt,recovery_wrong_total)
	@$(call r15_power_expect_fail,$(PYTHON) r15/power/forecast_excerpt.py --base-report $(R15_POWER)/r13_whole/report.json \
	  --limits signoff/dsp_core_asap7_lp.limits.toml --fit $(R15_POWER)/fit/fit_r13_whole.txt \
	  --part $(R15_POWER_FAULTS)/island_gate.txt --out $(R15_POWER_FAULTS)/forecast.txt,forecast_excerpt_no_total)
	@$(call r15_power_expect_fail,$(PYTHON) r15/power/excerpts.py --level r13 --tables $(R15_POWER)/tables_r13 \
	  --check $(R15_POWER_FAULTS)/check_failed.log --windows $(R15_POWER)/windows.json --out $(R15_POWER_FAULTS),excerpts_failed_check)
	$(PYTHON) -c "import json, sys; data = json.load(open(sys.argv[1])); del data['workload']['classes']; json.dump(data, open(sys.argv[2], 'w'))" \
	  $(R15_POWER)/windows.json $(R15_POWER_FAULTS)/windows_no_classes.json
	@$(call r15_power_expect_fail,$(PYTHON) r15/power/lines.py --netlist $(R15_POWER_NETLIST_r13) --lib $(R15_POWER_LIB) \
	  --windows $(R15_POWER_FAULTS)/windows_no_classes.json --whole $(R15_POWER)/r13_whole $(R15_POWER)/split/r13_whole.tsv \
	  --frozen $(R15_POWER)/r13_frozen $(R15_POWER)/split/r13_frozen.tsv --out $(R15_POWER_FAULTS)/lines.txt,lines_no_classes)
	@$(call r15_power_expect_fail,$(PYTHON) r15/power/same_layout.py $(R15_POWER)/r13_whole $(R15_POWER)/r13_kernel \
	  $(R15_POWER)/lp_kernel,same_layout_two_layouts)
	rm -rf $(R15_POWER_FAULTS)/tables_lp && cp -r $(R15_POWER)/tables_lp $(R15_POWER_FAULTS)/tables_lp
	sed -i '/^control  /d' $(R15_POWER_FAULTS)/tables_lp/power_units_whole.rst
	@$(call r15_power_expect_fail,$(PYTHON) r15/power/compare.py --base $(R15_POWER)/tables_r13 \
	  --level $(R15_POWER_FAULTS)/tables_lp --runs whole --out $(R15_POWER_FAULTS)/compare.txt,compare_row_missing)
