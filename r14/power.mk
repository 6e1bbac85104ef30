# Release 1.4, section 1: where the power goes. Sign-off's power of an IHP level on windows of
# the locked bench's runs, and the tables by unit and class made from it (Architecture plan,
# section 10). Included from the Makefile; reads $(PYTHON) and $(BUILD) as the other
# makefiles do.
#   make r14-power-windows  the windows, by an RTL simulation of the locked bench with a probe
#                           bound into dsp_core (r14/power/windows.py): build/r14/power/
#                           windows.json, with segments/ and sim/ beside it (about 30 s)
#   make r14-power-r13      the release 1.3 base: its whole workload run and the five window
#                           runs (signoff/power/dsp_core_ihp_r13_*.toml), each `signoff run
#                           --only power` into build/r14/power/r13_<name>, one after another;
#                           then the clock-pin split of each, the window checks and the
#                           tables (about 20 minutes: 2.5 to 4.5 minutes a run)
#   make r14-power-lp       the same on the low-power base dsp_core_ihp_lp, once its layout and
#                           configuration exist; its windows are found anew on its design file
#                           and must be those of the base
#   make r14-power-tables   the tables and checks alone, from runs already made (the level's
#                           runs too, when they exist)
#   make r14-power-configs  the window configurations signoff/power/dsp_core_ihp_{r13,lp}_*.toml,
#                           written anew from each level's configuration and windows
#                           (r14/power/window_configs.py); the runs check them first
#   make r14-power-profile  port VCDs of the workload and laypnr's power profile of a stage
#                           with them (R14_PROFILE_LEVEL=r13|lp R14_PROFILE_STAGE=place|...)
#   make r14-power-faults   each script of this file run on a bad input: each must fail
# Sign-off runs one at a time: run these targets alone, with no other `signoff run` going.
# A run is made again when its configuration, the level's routed DEF or the windows change.

R14_POWER = $(BUILD)/r14/power
R14_POWER_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
R14_POWER_THREADS ?= 4
# the window runs: the workload's kernel and the rest of it (together the whole run), one
# frozen readout alone, a stalled core and an empty one; "whole" is the level's own run
R14_POWER_WINDOWS = kernel readout frozen stalled empty
R14_POWER_RUNS = whole $(R14_POWER_WINDOWS)

# each level: its configuration, design file, routed netlist and DEF, RTL folder, and the
# folder of its windows
R14_POWER_CONFIG_r13 = signoff/dsp_core_ihp_r13.toml
R14_POWER_DESIGN_r13 = designs/dsp_core_ihp_r13.json
R14_POWER_NETLIST_r13 = $(BUILD)/ihp_r13/eco/dsp_core.v
R14_POWER_DEF_r13 = $(BUILD)/ihp_r13/eco/dsp_core.def
R14_POWER_RTL_r13 = $(BUILD)/r13/src/rtl
R14_POWER_WINDOWS_DIR_r13 = $(R14_POWER)
R14_POWER_CONFIG_lp = signoff/dsp_core_ihp_lp.toml
R14_POWER_DESIGN_lp = designs/dsp_core_ihp_lp.json
# the level's last stage (r14/layout.mk: the power recovery stage), as its configuration reads it
R14_POWER_NETLIST_lp = $(BUILD)/ihp_lp/$(R14_LAST)/dsp_core.v
R14_POWER_DEF_lp = $(BUILD)/ihp_lp/$(R14_LAST)/dsp_core.def
R14_POWER_RTL_lp = $(BUILD)/r14/src/rtl
R14_POWER_WINDOWS_DIR_lp = $(R14_POWER)/lp

# a window run's configuration; the whole run is the level's own configuration
r14_power_config = $(if $(filter whole,$(2)),$(R14_POWER_CONFIG_$(1)),signoff/power/dsp_core_ihp_$(1)_$(2).toml)

.PHONY: r14-power-windows r14-power-r13 r14-power-lp r14-power-tables \
	r14-power-tables-r13 r14-power-tables-lp r14-power-check-r13 r14-power-check-lp

r14-power-windows: $(R14_POWER)/windows.json

# the windows of a level's design file; the probe and the bench's RTL are its inputs
$(R14_POWER)/windows.json: r14/power/windows.py r14/power/window_probe.sv r14/power/cell_models.sv $(R14_POWER_DESIGN_r13)
	$(PYTHON) r14/power/windows.py --design $(R14_POWER_DESIGN_r13) --out $(R14_POWER) --threads $(R14_POWER_THREADS)

$(R14_POWER)/lp/windows.json: r14/power/windows.py r14/power/window_probe.sv r14/power/cell_models.sv $(R14_POWER_DESIGN_lp)
	$(PYTHON) r14/power/windows.py --design $(R14_POWER_DESIGN_lp) --out $(R14_POWER)/lp --threads $(R14_POWER_THREADS)

# the window configurations of a level under signoff/power/, written from its configuration
# and its windows (r14/power/window_configs.py); the run rules below check that they are up to
# date and hold the windows
.PHONY: r14-power-configs r14-power-configs-r13 r14-power-configs-lp
r14-power-configs: r14-power-configs-r13 r14-power-configs-lp
r14-power-configs-r13: $(R14_POWER)/windows.json
	$(PYTHON) r14/power/window_configs.py --level $(R14_POWER_CONFIG_r13) --windows $(R14_POWER)/windows.json --out signoff/power
r14-power-configs-lp: $(R14_POWER)/lp/windows.json
	$(PYTHON) r14/power/window_configs.py --level $(R14_POWER_CONFIG_lp) --windows $(R14_POWER)/lp/windows.json --out signoff/power

# one sign-off power run and its clock-pin split (r14/power/flop_split.tcl, OpenROAD's timer on
# the run's own files). The configurations are checked against the windows first, so that no
# run is made on a window that the bench does not hold
define r14_power_run_rules
$(R14_POWER)/$(1)_$(2)/report.json: $(call r14_power_config,$(1),$(2)) $(R14_POWER_DEF_$(1)) $(R14_POWER_WINDOWS_DIR_$(1))/windows.json
	$(if $(filter whole,$(2)),,$(PYTHON) r14/power/window_configs.py --level $(R14_POWER_CONFIG_$(1)) \
	  --windows $(R14_POWER_WINDOWS_DIR_$(1))/windows.json --out signoff/power --check)
	$(if $(filter whole,$(2)),,$(PYTHON) r14/power/check_windows.py --windows $(R14_POWER_WINDOWS_DIR_$(1))/windows.json \
	  --check $(2) $(call r14_power_config,$(1),$(2)) - --same-as $(R14_POWER_CONFIG_$(1)))
	signoff run $(call r14_power_config,$(1),$(2)) --only power -j $(R14_POWER_THREADS) \
	  --out $(R14_POWER)/$(1)_$(2) > $(R14_POWER)/$(1)_$(2).log 2>&1 \
	  || (tail -n 20 $(R14_POWER)/$(1)_$(2).log; exit 1)
	tail -n 4 $(R14_POWER)/$(1)_$(2).log

$(R14_POWER)/split/$(1)_$(2).tsv: $(R14_POWER)/$(1)_$(2)/report.json r14/power/flop_split.tcl
	mkdir -p $(R14_POWER)/split
	SPLIT_RUN=$(R14_POWER)/$(1)_$(2) SPLIT_OUT=$$@ SPLIT_LIB=$(R14_POWER_LIB) \
	  openroad -no_splash -no_init -threads $(R14_POWER_THREADS) -exit r14/power/flop_split.tcl \
	  > $(R14_POWER)/split/$(1)_$(2).log 2>&1 || (tail -n 5 $(R14_POWER)/split/$(1)_$(2).log; exit 1)
endef
$(foreach level,r13 lp,$(foreach run,$(R14_POWER_RUNS),$(eval $(call r14_power_run_rules,$(level),$(run)))))

# the runs of a level, in order, one at a time (each rule above waits for the one before)
r14_power_splits = $(foreach run,$(R14_POWER_RUNS),$(R14_POWER)/split/$(1)_$(run).tsv)

# the windows checked by sign-off's own activity in each run (r14/power/check_windows.py):
# each configuration against the windows and the level's configuration, each run's window
# length, clk edges, stall duty and register-port acknowledges; kernel and readout together
# against the whole run
r14_power_check = $(PYTHON) r14/power/check_windows.py --windows $(R14_POWER_WINDOWS_DIR_$(1))/windows.json \
	$(foreach run,$(R14_POWER_WINDOWS),--check $(run) $(call r14_power_config,$(1),$(run)) $(R14_POWER)/$(1)_$(run)) \
	--same-as $(R14_POWER_CONFIG_$(1)) \
	--whole $(R14_POWER)/$(1)_whole --parts $(R14_POWER)/$(1)_kernel $(R14_POWER)/$(1)_readout

# the tables by unit and class of every run of a level, with the flip-flops clocked in the
# kernel (busy) and in the frozen readout (r14/power/tables.py)
r14_power_tables = $(PYTHON) r14/power/tables.py --netlist $(R14_POWER_NETLIST_$(1)) --lib $(R14_POWER_LIB) \
	--rtl $(R14_POWER_RTL_$(1)) --out $(R14_POWER)/tables_$(1) \
	$(foreach run,$(R14_POWER_RUNS),--run $(run) $(R14_POWER)/$(1)_$(run) $(R14_POWER)/split/$(1)_$(run).tsv) \
	--busy kernel --frozen frozen --whole whole > $(R14_POWER)/tables_$(1).log 2>&1 \
	|| { tail -n 5 $(R14_POWER)/tables_$(1).log; exit 1; }; \
	echo "tables of $(1) in $(R14_POWER)/tables_$(1) (log $(R14_POWER)/tables_$(1).log)"

r14-power-check-r13:
	$(call r14_power_check,r13)
r14-power-check-lp:
	$(call r14_power_check,lp)
r14-power-tables-r13:
	$(call r14_power_tables,r13)
r14-power-tables-lp:
	$(call r14_power_tables,lp)

# every run of the base one after another, then the checks and the tables
r14-power-r13: $(call r14_power_splits,r13)
	$(call r14_power_check,r13)
	$(call r14_power_tables,r13)

# the level's runs need its layout, design file and configuration (made by the layout's
# targets, not here)
r14_power_lp_inputs = $(R14_POWER_CONFIG_lp) $(R14_POWER_DESIGN_lp) $(R14_POWER_NETLIST_lp) $(R14_POWER_DEF_lp)
r14-power-lp: $(if $(strip $(foreach file,$(r14_power_lp_inputs),$(if $(wildcard $(file)),,missing))),r14-power-lp-missing,$(call r14_power_splits,lp))
	$(call r14_power_check,lp)
	$(call r14_power_tables,lp)

.PHONY: r14-power-lp-missing
r14-power-lp-missing:
	@for file in $(r14_power_lp_inputs); do test -e $$file || echo "r14-power-lp: $$file is missing"; done; exit 1

# the tables and checks from the runs made; the level's only when all its runs exist
r14_power_lp_made = $(filter $(words $(R14_POWER_RUNS)),$(words $(wildcard $(foreach run,$(R14_POWER_RUNS),$(R14_POWER)/split/lp_$(run).tsv))))
r14-power-tables: r14-power-check-r13 r14-power-tables-r13 $(if $(r14_power_lp_made),r14-power-check-lp r14-power-tables-lp)
	$(if $(r14_power_lp_made),,@echo "r14-power-tables: the runs of dsp_core_ihp_lp are not all made (make r14-power-lp)")

# port VCDs of the workload (a 2,048-cycle busy kernel window and the frozen readout window)
# for pricing power at placement, and laypnr's profile of a stage with them
# (r14/power/port_vcd.py, r14/power/profile.tcl). R14_PROFILE_LEVEL (r13 or lp) and
# R14_PROFILE_STAGE (place, cts, route_global, eco ...) name the database; the routed ECO
# stage is read with its extracted wires, an earlier stage with wires estimated from
# placement. Its VCDs come from the level's design file. Reports:
# build/r14/power/profile/<level>_<stage>.txt
R14_PROFILE_LEVEL ?= r13
R14_PROFILE_STAGE ?= place
R14_POWER_SDC_r13 = $(BUILD)/eco1/ihp/flow.sdc
R14_POWER_SDC_lp = $(BUILD)/ihp_lp/flow.sdc
R14_POWER_STAGE_DIR_r13 = $(BUILD)/ihp_r13
R14_POWER_STAGE_DIR_lp = $(BUILD)/ihp_lp
r14_profile_db = $(R14_POWER_STAGE_DIR_$(R14_PROFILE_LEVEL))/$(R14_PROFILE_STAGE)/dsp_core
.PHONY: r14-power-vcd r14-power-profile
r14-power-vcd: $(R14_POWER_WINDOWS_DIR_$(R14_PROFILE_LEVEL))/windows.json
	$(PYTHON) r14/power/port_vcd.py --design $(R14_POWER_DESIGN_$(R14_PROFILE_LEVEL)) \
	  --segments "$(R14_POWER_WINDOWS_DIR_$(R14_PROFILE_LEVEL))/segments/test=workload,cfg_period_ns=20.txt" \
	  --out $(R14_POWER)/vcd_$(R14_PROFILE_LEVEL) --threads $(R14_POWER_THREADS)

r14-power-profile: r14-power-vcd
	mkdir -p $(R14_POWER)/profile
	PROFILE_ODB=$(r14_profile_db).odb PROFILE_SDC=$(R14_POWER_SDC_$(R14_PROFILE_LEVEL)) PROFILE_LIB=$(R14_POWER_LIB) \
	  $(if $(filter eco final,$(R14_PROFILE_STAGE)),PROFILE_SPEF=$(r14_profile_db).spef,PROFILE_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl) \
	  PROFILE_VCDS="kernel=$(R14_POWER)/vcd_$(R14_PROFILE_LEVEL)/kernel_ports.vcd readout=$(R14_POWER)/vcd_$(R14_PROFILE_LEVEL)/readout_ports.vcd" \
	  PROFILE_OUT=$(R14_POWER)/profile/$(R14_PROFILE_LEVEL)_$(R14_PROFILE_STAGE).txt \
	  $(LAYPNR) -exit r14/power/profile.tcl > $(R14_POWER)/profile/$(R14_PROFILE_LEVEL)_$(R14_PROFILE_STAGE).log 2>&1 \
	  || (tail -n 5 $(R14_POWER)/profile/$(R14_PROFILE_LEVEL)_$(R14_PROFILE_STAGE).log; exit 1)
	cat $(R14_POWER)/profile/$(R14_PROFILE_LEVEL)_$(R14_PROFILE_STAGE).txt

# each script of this section seen to fail on a bad input (common rules of evidence): every
# line must exit non-zero, and the target fails if one exits 0. Inputs are copies in
# $(R14_POWER)/faults, made from the base's windows and runs (make r14-power-windows and
# r14-power-r13 first). The lines:
#   windows.py         the workload's simulation log cut short (no BENCH PASS, no end line)
#   windows.py         the bench's pair count of the filter program changed by one
#   check_windows.py   the kernel configuration with its window end one clk cycle late
#   check_windows.py   the kernel configuration checked against the frozen window's run
#   window_configs.py  a window configuration edited by hand (--check)
#   tables.py          sign-off's power table cut short (a row without its fields)
#   flop_split.tcl     a run folder without its activity
#   port_vcd.py        windows.py's segment file with a line cut short
#   profile.tcl        a VCD that does not exist
R14_POWER_FAULTS = $(R14_POWER)/faults
r14_power_expect_fail = if $(1) > $(R14_POWER_FAULTS)/$(2).log 2>&1; then echo "r14-power-faults: $(2) passed a bad input"; exit 1; \
	else echo "r14-power-faults: $(2) failed as it must: $$(tail -n 1 $(R14_POWER_FAULTS)/$(2).log)"; fi
.PHONY: r14-power-faults
r14-power-faults:
	rm -rf $(R14_POWER_FAULTS)
	mkdir -p $(R14_POWER_FAULTS)/short/sim $(R14_POWER_FAULTS)/pairs/sim $(R14_POWER_FAULTS)/configs $(R14_POWER_FAULTS)/run_short/power \
	  $(R14_POWER_FAULTS)/run_noactivity
	cp $(R14_POWER)/sim/*.log $(R14_POWER_FAULTS)/short/sim/
	cp $(R14_POWER)/sim/*.log $(R14_POWER_FAULTS)/pairs/sim/
	head -n 40 "$(R14_POWER)/sim/test=workload,cfg_period_ns=20.log" > "$(R14_POWER_FAULTS)/short/sim/test=workload,cfg_period_ns=20.log"
	sed -i 's/^program filter: 3052 bundle pairs/program filter: 3051 bundle pairs/' "$(R14_POWER_FAULTS)/pairs/sim/test=workload,cfg_period_ns=20.log"
	grep -q '^program filter: 3051 ' "$(R14_POWER_FAULTS)/pairs/sim/test=workload,cfg_period_ns=20.log"
	sed 's/^to_ns = 15878.491$$/to_ns = 15883.577/' signoff/power/dsp_core_ihp_r13_kernel.toml > $(R14_POWER_FAULTS)/configs/late_kernel.toml
	grep -q '^to_ns = 15883.577$$' $(R14_POWER_FAULTS)/configs/late_kernel.toml
	cp signoff/power/dsp_core_ihp_r13_*.toml $(R14_POWER_FAULTS)/configs/
	sed -i 's/^from_ns = 24138.155$$/from_ns = 24000.000/' $(R14_POWER_FAULTS)/configs/dsp_core_ihp_r13_frozen.toml
	head -n 50000 $(R14_POWER)/r13_kernel/power/instances.tsv > $(R14_POWER_FAULTS)/run_short/power/instances.tsv
	printf 'u_pass.cut_row\tsg13g2_buf_1\t0.1\n' >> $(R14_POWER_FAULTS)/run_short/power/instances.tsv
	ln -s $(abspath $(R14_POWER)/r13_kernel/activity) $(R14_POWER_FAULTS)/run_short/activity
	cp $(R14_POWER)/r13_kernel/report.json $(R14_POWER_FAULTS)/run_short/
	for part in layout parasitics power; do ln -s $(abspath $(R14_POWER)/r13_kernel/$$part) $(R14_POWER_FAULTS)/run_noactivity/$$part; done
	@$(call r14_power_expect_fail,$(PYTHON) r14/power/windows.py --design $(R14_POWER_DESIGN_r13) --out $(R14_POWER_FAULTS)/short --reuse,windows_short_log)
	@$(call r14_power_expect_fail,$(PYTHON) r14/power/windows.py --design $(R14_POWER_DESIGN_r13) --out $(R14_POWER_FAULTS)/pairs --reuse,windows_pair_count)
	@$(call r14_power_expect_fail,$(PYTHON) r14/power/check_windows.py --windows $(R14_POWER)/windows.json \
	  --check kernel $(R14_POWER_FAULTS)/configs/late_kernel.toml $(R14_POWER)/r13_kernel,check_windows_late_end)
	@$(call r14_power_expect_fail,$(PYTHON) r14/power/check_windows.py --windows $(R14_POWER)/windows.json \
	  --check kernel signoff/power/dsp_core_ihp_r13_kernel.toml $(R14_POWER)/r13_frozen,check_windows_other_run)
	@$(call r14_power_expect_fail,$(PYTHON) r14/power/window_configs.py --level $(R14_POWER_CONFIG_r13) \
	  --windows $(R14_POWER)/windows.json --out $(R14_POWER_FAULTS)/configs --check,window_configs_edited)
	@$(call r14_power_expect_fail,$(PYTHON) r14/power/tables.py --netlist $(R14_POWER_NETLIST_r13) --lib $(R14_POWER_LIB) \
	  --rtl $(R14_POWER_RTL_r13) --out $(R14_POWER_FAULTS)/tables \
	  --run kernel $(R14_POWER_FAULTS)/run_short $(R14_POWER)/split/r13_kernel.tsv,tables_short_table)
	head -n 3 "$(R14_POWER)/segments/test=workload,cfg_period_ns=20.txt" > $(R14_POWER_FAULTS)/segments.txt
	echo "75 381.4500 busy" >> $(R14_POWER_FAULTS)/segments.txt
	@$(call r14_power_expect_fail,$(PYTHON) r14/power/port_vcd.py --design $(R14_POWER_DESIGN_r13) \
	  --segments $(R14_POWER_FAULTS)/segments.txt --out $(R14_POWER_FAULTS)/vcd,port_vcd_short_segment)
	@$(call r14_power_expect_fail,env PROFILE_ODB=$(BUILD)/ihp_r13/place/dsp_core.odb PROFILE_SDC=$(R14_POWER_SDC_r13) \
	  PROFILE_LIB=$(R14_POWER_LIB) PROFILE_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  PROFILE_VCDS="kernel=$(R14_POWER_FAULTS)/no_such.vcd" PROFILE_OUT=$(R14_POWER_FAULTS)/profile.txt \
	  $(LAYPNR) -exit r14/power/profile.tcl,profile_missing_vcd)
	@$(call r14_power_expect_fail,env SPLIT_RUN=$(R14_POWER_FAULTS)/run_noactivity SPLIT_OUT=$(R14_POWER_FAULTS)/split.tsv \
	  SPLIT_LIB=$(R14_POWER_LIB) openroad -no_splash -no_init -exit r14/power/flop_split.tcl,flop_split_no_activity)
