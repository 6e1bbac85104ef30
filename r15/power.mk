# Release 1.5, section 1: where the power goes on ASAP7, and the forecasts of section 2
# (Architecture plan, section 11; design review, DR-24). Release 1.4's method (r14/power.mk)
# on the ASAP7 release 1.3 base dsp_core_asap7_r13 and on the level dsp_core_asap7_lp, with
# release 1.4's scripts (their ASAP7 options) and the scripts of r15/power/. Included from
# r15/r15.mk; reads $(PYTHON), $(BUILD) and $(FLOW_HOME) as the other makefiles do.
#   make r15-power-fit       the base's whole workload run (`signoff run --only power` of
#                            signoff/dsp_core_asap7_r13.toml into build/r15/power/r13_whole,
#                            about 4 minutes), the clock-pin split of its flip-flops and clock
#                            gates (r14/power/flop_split.tcl) and the least-squares fit of the
#                            flip-flops' power on their CLK, D and Q toggles and of the clock
#                            gates' on their open share (r15/power/flop_fit.py)
#   make r15-power-forecast  the forecasts of section 2 priced on that fit: release 1.4's RTL
#                            measures (a to c, f1 to f6) by RTL simulation of the ASAP7
#                            workload run on release 1.3's change and on release 1.4 with the
#                            ASAP7 wrappers (r14/function/forecast.py --fit), the D nets'
#                            drivers of the isolated registers (r15/power/d_drivers.py), and a
#                            clock gate per spare island (r15/power/island_gate.py); writes
#                            runs/excerpts/r15_forecast.txt (about 2 minutes after the fit)
# Sign-off runs one at a time: run these targets alone, with no other `signoff run` going.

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

r15-power-forecast: r15-power-fit r14-src r13-change-src r13-function-models
	$(PYTHON) r14/function/forecast.py --design $(R15_POWER_DESIGN_r13) --models $(R13_MODELS)/asap7 \
	  --gold $(R13_CHANGE_SRC) --gate $(R14_SRC) --threads $(R15_POWER_THREADS) \
	  --fit $(R15_POWER)/fit/fit_r13_whole.json --cfg-period-ns 10 --out $(R15_FORECAST) \
	  > $(R15_FORECAST).log 2>&1 || { tail -n 5 $(R15_FORECAST).log; exit 1; }
	$(PYTHON) r15/power/d_drivers.py --netlist $(R15_POWER_NETLIST_r13) --lib $(R15_POWER_LIB) \
	  --run $(R15_POWER)/r13_whole --isolation $(R15_FORECAST)/forecast_isolation.txt \
	  $(foreach group,$(R15_ISOLATED_GROUPS),--group $(group)) --out $(R15_FORECAST)/d_drivers.txt
	$(PYTHON) r15/power/island_gate.py --run $(R15_POWER)/r13_whole --gates $(R15_POWER)/split/r13_whole_gates.tsv \
	  --lib $(R15_POWER_LIB) --out $(R15_FORECAST)/island_gate.txt
	$(PYTHON) r15/power/forecast_excerpt.py --base-report $(R15_POWER)/r13_whole/report.json \
	  --limits signoff/dsp_core_asap7_lp.limits.toml --fit $(R15_POWER)/fit/fit_r13_whole.txt \
	  --part $(R15_FORECAST)/forecast.txt --part $(R15_FORECAST)/forecast_isolation.txt \
	  --part $(R15_FORECAST)/d_drivers.txt --part $(R15_FORECAST)/island_gate.txt \
	  --out runs/excerpts/r15_forecast.txt
