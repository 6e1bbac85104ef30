# release 1.5: the own checks of the low-power ASAP7 base dsp_core_asap7_lp (issue 25,
# section 4; Architecture plan, section 11), on its layout of the stage given as STAGE (the
# level's last stage R15_LAST, the signed-off one: recover, or eco with RECOVER=0, unless
# told otherwise; STAGE=place where a check means something before routing). Modelled on
# release 1.4's own checks of its IHP level (r14/checks.mk), with the ASAP7 kit's cells,
# pins, clock and limits; the scripts that release 1.4 wrote for its level are read as they
# are where they serve both kits (r14/checks/spare_registers.py, pass_through.py,
# pins_equal.py, gate_bench.py), and through r15/checks where they named IHP's island gate
# (r15/checks/spare_cells.py, bad_copy.py). Each check is a target of its own, writes its
# report into build/r15/checks_<check>_<stage>/ and fails when the check fails or cannot
# run:
#   make r15-spare-check      the plan is release 1.3's ASAP7 plan, with or without the
#                             island gate (r15/checks/spare_plan.py); the layout's spare
#                             islands by that plan: count, mix, reach of 20 um, ties, open
#                             outputs, dont_touch, and the island gate where the plan has
#                             one, its enable traced to rst (r15/checks/spare_cells.py)
#   make r15-rev-check        16 REV ties, eight nets, REV R15_REV_VALUE (0x30, release
#                             1.6's RTL), each tie within
#                             10 um of a read-data register of REV (checks/rev_ties.py)
#   make r15-scan-chains      16 chains with the spare flops named after their ties (and
#                             gates) (checks/scan_chains.py, r14/checks/spare_registers.py)
#   make r15-flush            scan shift through all 16 chains with the spare flops in
#                             them (make scan-flush)
#   make r15-reset            four-state run from an unknown state through both resets
#   make r15-loops            loops L1 and L2 at every corner, each corner on its own
#                             extraction (checks/loop_corners.py)
#   make r15-pass-through     two register stages and nothing else on the bus, with the
#                             bench's count of cycles compared (r14/checks/pass_through.py)
#   make r15-drop             the drop of each rail against the limit (3%) and the share
#                             (1.0%), both read from the level's limits file
#                             (r13/checks/drop_limit.py), from the level's sign-off report
#   make r15-equivalence      eqcheck of the netlist against the level's RTL, the spare
#                             flops named first
#   make r15-gatesim          the level's bench on the netlist, every run of the design
#                             file, the REV case and release 1.6's reset-cut case, with two
#                             seeds (r14/checks/gate_bench.py)
#   make r15-pins-equal       outline, pins and pin order equal to release 1.0's routed
#                             ASAP7 DEF (r14/checks/pins_equal.py)
#   make r15-slvt             the SLVT share of the netlist, at most 25% (checks/slvt_share.py)
#   make r15-own-checks       all of the above, each run to its end (make -k)
#   make r15-check-faults     each check above seen to fail on a bad input (r15/checks/faults.mk)
# and the reruns of the loop check, mended in release 1.5, on every level of the project
# whose layout is in build/ (make checks-loop-levels; r15/checks/faults.mk shows the mended
# loop and drop checks failing on their bad inputs).
#
# Read from r15/layout.mk: R15_LAYOUT (build/asap7_lp), R15_LAST, R15_SDC, R15_SPARE_PLAN
# and R15_RTL_DIR (each with a default here while that file does not give it); from
# r13/function.mk and checks/checks.mk: R13_MODELS, CHECKS_BUILD; from r13/checks.mk:
# R13_CHECK_LEFS_asap7 and R13_REV_BOUND_asap7. r15/r15.mk includes this file after those.
#
# Until the level's layout exists, the checks run on another ASAP7 layout given on make's
# command line, such as the release 1.3 base (its REV is 0x10, its design file and RTL its
# own, its sign-off report kept from the release run):
#   make r15-own-checks R15_CHECK_ROOT=build/asap7_r13 STAGE=eco R15_CHECK_TAG=r13base \
#     R15_SPARE_PLAN=flow/asap7_r13/spares.plan R15_CHECK_DESIGN=designs/dsp_core_asap7_r13.json \
#     R15_CHECK_RTL=build/r13/src/rtl R15_REV_VALUE=0x10 R15_CHECK_SDC=build/eco1/asap7/flow.sdc \
#     R15_SIGNOFF_REPORT=.../dsp_core_asap7_r13/report.json

# sub-makes read the same top makefile
R15_TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# the level's layout variables, where r15/layout.mk does not give them
R15_LAYOUT ?= $(BUILD)/asap7_lp
R15_LAST ?= recover
R15_SDC ?= $(R15_LAYOUT)/flow.sdc
R15_SPARE_PLAN ?= flow/asap7_lp/spares.plan
R15_RTL_DIR ?= $(BUILD)/r16/src/rtl

R15_CHECK_STAGE = $(or $(STAGE),$(R15_LAST))
# the layout checked (another folder may be given) and the tag that names its reports
R15_CHECK_ROOT ?= $(R15_LAYOUT)
R15_CHECK_LAYOUT ?= $(R15_CHECK_ROOT)/$(R15_CHECK_STAGE)
R15_CHECK_TAG ?= $(R15_CHECK_STAGE)
r15_check_dir = $(BUILD)/r15/checks_$(1)_$(R15_CHECK_TAG)
R15_CHECK_NETLIST = $(R15_CHECK_LAYOUT)/dsp_core.v
R15_CHECK_DEF = $(R15_CHECK_LAYOUT)/dsp_core.def

# the placement stage's records, which no later stage changes: the spare islands and cells
# and the scan chains, stitched after the spares are placed
R15_CHECK_SPARES ?= $(R15_CHECK_ROOT)/place/spares.txt
R15_CHECK_CHAINS ?= $(R15_CHECK_ROOT)/place/scan_chains.txt
# the spare plan that the layout was made with, and release 1.3's ASAP7 plan, which it
# must be (with or without the island gate)
R15_CHECK_PLAN ?= $(R15_SPARE_PLAN)
R15_BASE_PLAN = flow/asap7_r13/spares.plan
# the level's design file, RTL (for the synchronisers) and constraints
R15_CHECK_DESIGN ?= designs/dsp_core_asap7_lp.json
R15_CHECK_RTL ?= $(R15_RTL_DIR)
R15_CHECK_SDC ?= $(R15_SDC)
R15_CHECK_LEFS = $(R13_CHECK_LEFS_asap7)
R15_CHECK_LEF_ARGS = $(foreach lef,$(R15_CHECK_LEFS),--lef $(lef))

# REV of the level: 0x30, release 1.6's RTL (release 1.4's with the register port's reset
# mend, r16/rtl.patch). The ties' bound from a read-data register of REV is release 1.3's
# for ASAP7 (r13/checks.mk)
R15_REV_VALUE ?= 0x30
R15_REV_BOUND ?= $(R13_REV_BOUND_asap7)
R15_REV_BOUND_TO ?= $(R13_REV_BOUND_TO)

# the level's clock in ns (983.04 MHz), as its limits give it
R15_CLK_NS = 1.01725

# the drop of each rail: the limit (the limits' ir_drop_pct) and the block's share (the
# level's goal on ir_drop_pct), both read from the level's limits file at run time by
# r13/checks/drop_limit.py, with six decimals
R15_LIMITS = signoff/dsp_core_asap7_lp.limits.toml
# the sign-off report whose ir check gives the rails' drops: the level's whole run, or
# another run's (an --only ir run into a folder of its own) given here
R15_SIGNOFF_REPORT ?= $(BUILD)/signoff/dsp_core_asap7_lp/report.json

# the SLVT share's cap in percent (Requirements; Architecture plan, section 11)
R15_SLVT_CAP = 25

# release 1.0's routed DEF of the ASAP7 macro, whose outline, pins and order the level keeps
R15_RELEASE10_DEF ?= $(BUILD)/asap7/eco/dsp_core.def

# the gate simulation's seeds (issue 25, section 5: at least two)
R15_GATESIM_SEEDS ?= 1 2

R15_CHECK_THREADS ?= 4
# the kit's cell models for the netlist runs (LVT, SLVT and the physical cells), made by
# checks/checks.mk's check-models for the kit
R15_CELL_MODELS = $(CHECKS_BUILD)/models/asap7

R15_OWN_CHECKS = r15-spare-check r15-rev-check r15-scan-chains r15-flush r15-reset r15-loops \
	r15-pass-through r15-drop r15-equivalence r15-gatesim r15-pins-equal r15-slvt
.PHONY: r15-own-checks r15-check-models $(R15_OWN_CHECKS)

r15-own-checks:
	$(MAKE) -f $(R15_TOP_MAKEFILE) -k $(R15_OWN_CHECKS)

# a check reads the layout and does not make it: a missing input fails the check
r15_need = @for file in $(1); do test -f $$file || { echo "$@: missing $$file (make r15-layout, or r15-place for STAGE=place)"; exit 1; }; done

# the kit's cell models, copied at run time outside the repository
r15-check-models:
	$(MAKE) -f $(R15_TOP_MAKEFILE) check-models KIT=asap7

# ---- spare islands ---------------------------------------------------------------------
# the plan against release 1.3's ASAP7 plan, then the layout against the plan. The
# dont_touch flags come from the database, read by the tool that wrote it (a DEF holds
# none); the placement stage's record names the spares. Both run
r15-spare-check:
	$(call r15_need,$(R15_CHECK_LAYOUT)/dsp_core.odb $(R15_CHECK_DEF) $(R15_CHECK_SPARES) $(R15_CHECK_PLAN))
	mkdir -p $(call r15_check_dir,spare)
	rm -f $(call r15_check_dir,spare)/dont_touch.txt
	ODB=$(R15_CHECK_LAYOUT)/dsp_core.odb OUT=$(call r15_check_dir,spare)/dont_touch.txt PATTERN='spare_*' \
	$(LAYOUT_RUN) r13/checks/dont_touch_dump.tcl > $(call r15_check_dir,spare)/dont_touch.log 2>&1 \
	  || (tail -n 5 $(call r15_check_dir,spare)/dont_touch.log; exit 1)
	status=0; \
	$(PYTHON) r15/checks/spare_plan.py --base $(R15_BASE_PLAN) --plan $(R15_CHECK_PLAN) \
	  > $(call r15_check_dir,spare)/spare_plan.txt || status=1; \
	cat $(call r15_check_dir,spare)/spare_plan.txt; \
	$(PYTHON) r15/checks/spare_cells.py --kit asap7 --plan $(R15_CHECK_PLAN) --record $(R15_CHECK_SPARES) \
	  --def $(R15_CHECK_DEF) --dont-touch $(call r15_check_dir,spare)/dont_touch.txt $(R15_CHECK_LEF_ARGS) \
	  > $(call r15_check_dir,spare)/spare_cells.txt || status=1; \
	cat $(call r15_check_dir,spare)/spare_cells.txt; \
	exit $$status

# ---- REV -------------------------------------------------------------------------------
r15-rev-check:
	$(call r15_need,$(R15_CHECK_NETLIST) $(R15_CHECK_DEF))
	mkdir -p $(call r15_check_dir,rev)
	$(PYTHON) checks/rev_ties.py --kit asap7 --netlist $(R15_CHECK_NETLIST) --def $(R15_CHECK_DEF) \
	  $(R15_CHECK_LEF_ARGS) --expect $(R15_REV_VALUE) --bound $(R15_REV_BOUND) --bound-to $(R15_REV_BOUND_TO) \
	  > $(call r15_check_dir,rev)/rev_ties.txt; \
	  status=$$?; cat $(call r15_check_dir,rev)/rev_ties.txt; exit $$status

# ---- scan --------------------------------------------------------------------------------
# the chains of the netlist (checks/scan_chains.py: every scan flop on one of the sixteen
# chains, clocked from clk or cfg_clk as its chain is, through buffers and clock gates,
# enabled by scan_en; balanced; equal to the flow's report; no chain ending on a
# synchroniser), with the level's RTL for the synchronisers; then each spare flop named
# (r14/checks/spare_registers.py: its tie, its clock, through its island's gate where there
# is one, nothing but the chain reading it, once in the report). Both run
r15-scan-chains:
	$(call r15_need,$(R15_CHECK_NETLIST) $(R15_CHECK_SPARES) $(R15_CHECK_CHAINS))
	mkdir -p $(call r15_check_dir,chains)
	status=0; \
	$(PYTHON) checks/scan_chains.py $(R15_CHECK_NETLIST) --kit asap7 --rtl $(R15_CHECK_RTL) \
	  --report $(R15_CHECK_CHAINS) > $(call r15_check_dir,chains)/scan_chains.txt || status=1; \
	tail -n 3 $(call r15_check_dir,chains)/scan_chains.txt; \
	$(PYTHON) r14/checks/spare_registers.py --kit asap7 --netlist $(R15_CHECK_NETLIST) \
	  --spares $(R15_CHECK_SPARES) --chains $(R15_CHECK_CHAINS) \
	  --report $(call r15_check_dir,chains)/spares.txt || status=1; \
	exit $$status

# scan shift through all sixteen chains of the netlist with the project's flush bench, from
# the placement stage's chain report; the spare flops are named first, each on its chain
# and place in that report, so that the pass says that they were shifted through. Both run
r15-flush:
	$(call r15_need,$(R15_CHECK_NETLIST) $(R15_CHECK_SPARES) $(R15_CHECK_CHAINS))
	mkdir -p $(call r15_check_dir,flush)
	status=0; \
	$(PYTHON) r14/checks/spare_registers.py --kit asap7 --netlist $(R15_CHECK_NETLIST) \
	  --spares $(R15_CHECK_SPARES) --chains $(R15_CHECK_CHAINS) \
	  --report $(call r15_check_dir,flush)/spares.txt || status=1; \
	$(MAKE) -f $(R15_TOP_MAKEFILE) scan-flush KIT=asap7 FLUSH_NETLIST=$(R15_CHECK_NETLIST) \
	  FLUSH_REPORT=$(R15_CHECK_CHAINS) FLUSH_DIR=$(call r15_check_dir,flush) CHECK_THREADS=$(R15_CHECK_THREADS) \
	  || status=1; \
	exit $$status

# ---- reset ------------------------------------------------------------------------------
# four-state run of the netlist from an unknown state through both resets, at the level's
# clock, with the project's reset bench (tb/reset_x_tb.sv and rtl/dsp_pkg.sv of release
# 1.0, which the patches of releases 1.1 to 1.4 leave as they are)
r15-reset:
	$(call r15_need,$(R15_CHECK_NETLIST))
	$(MAKE) -f $(R15_TOP_MAKEFILE) reset-x KIT=asap7 RESET_NETLIST=$(R15_CHECK_NETLIST) \
	  RESET_DIR=$(call r15_check_dir,reset) FUNC_CLK_NS_asap7=$(R15_CLK_NS) CHECK_THREADS=$(R15_CHECK_THREADS)

# ---- loops -------------------------------------------------------------------------------
# loop slack of L1 and L2 in both clusters at the slow, typical and fast corners, on the
# routed layout's extracted wires (each corner its own file: dsp_core_slow.spef,
# dsp_core.spef and dsp_core_fast.spef of the stage) and the level's constraints, clocks
# through the built tree (ideal clocks and estimated wires at STAGE=place)
R15_LOOP_SPEF = $(if $(filter floorplan place,$(R15_CHECK_STAGE)),,$(R15_CHECK_LAYOUT)/dsp_core.spef)
R15_LOOP_FILES = $(if $(R15_LOOP_SPEF),$(R15_LOOP_SPEF) $(R15_CHECK_LAYOUT)/dsp_core_slow.spef $(R15_CHECK_LAYOUT)/dsp_core_fast.spef)
r15-loops:
	$(call r15_need,$(R15_CHECK_DEF) $(R15_CHECK_SDC) $(R15_LOOP_FILES))
	mkdir -p $(call r15_check_dir,loops)
	$(PYTHON) checks/loop_corners.py --kit asap7 --def $(R15_CHECK_DEF) --sdc $(R15_CHECK_SDC) \
	  $(if $(R15_LOOP_SPEF),--spef $(R15_LOOP_SPEF) --propagated) \
	  --work $(call r15_check_dir,loops) --threads $(R15_CHECK_THREADS)

# ---- pass-through -------------------------------------------------------------------------
# the pass-through in two cycles: the netlist's structure (two registers on clk, buffers
# and inverters only, nothing else on the bus) and the bench's own comparison of each
# output with the input of two cycles before, in every cycle of the workload run and the
# random run of the level's bench on the same netlist
R15_BENCH_CFG_NS = 10
r15-pass-through: r15-check-models
	$(call r15_need,$(R15_CHECK_NETLIST))
	rm -rf $(call r15_check_dir,pass)
	mkdir -p $(call r15_check_dir,pass)
	$(PYTHON) r14/checks/gate_bench.py --design $(R15_CHECK_DESIGN) --netlist $(R15_CHECK_NETLIST) \
	  --models $(R15_CELL_MODELS) --out $(call r15_check_dir,pass) --tests-only --test workload --test random \
	  --threads $(R15_CHECK_THREADS)
	$(PYTHON) r14/checks/pass_through.py --kit asap7 --netlist $(R15_CHECK_NETLIST) $(R15_CHECK_LEF_ARGS) \
	  $(foreach test,workload random,--bench-log "$(call r15_check_dir,pass)/test=$(test),cfg_period_ns=$(R15_BENCH_CFG_NS).log") \
	  > $(call r15_check_dir,pass)/pass_through.txt; \
	  status=$$?; cat $(call r15_check_dir,pass)/pass_through.txt; exit $$status

# ---- drop ----------------------------------------------------------------------------------
# the static drop of each rail, read from a sign-off report that must be newer than the
# layout's DEF (an earlier run's figures are not read): each rail within the limit and
# within the block's share, both read from the level's limits file. Sign-off's own limit
# and the level's goal bound only the worse rail (ir_drop_pct). Both bounds are judged
r15-drop:
	@test -f $(R15_SIGNOFF_REPORT) && test $(R15_SIGNOFF_REPORT) -nt $(R15_CHECK_DEF) \
	  || (echo "r15-drop: $(R15_SIGNOFF_REPORT) is missing or older than $(R15_CHECK_DEF):" \
	    "run the level's sign-off (or give R15_SIGNOFF_REPORT of a newer run)"; exit 1)
	limit=$$($(PYTHON) r13/checks/drop_limit.py $(R15_LIMITS)) || exit 2; \
	share=$$($(PYTHON) r13/checks/drop_limit.py --goal $(R15_LIMITS)) || exit 2; \
	status=0; \
	echo "r15-drop: each rail against the limit, $$limit %"; \
	$(PYTHON) checks/drop_per_rail.py $(R15_SIGNOFF_REPORT) --bound VDD=$$limit --bound VSS=$$limit || status=1; \
	echo "r15-drop: each rail against the block's share, $$share %"; \
	$(PYTHON) checks/drop_per_rail.py $(R15_SIGNOFF_REPORT) --bound VDD=$$share --bound VSS=$$share || status=1; \
	exit $$status

# ---- equivalence -----------------------------------------------------------------------
# the netlist against the level's RTL, by the project's equivalence step with the level's
# synthesis stages as hints. The step proves the spare flops as free registers that no
# compare point sees (scan_en is held at 0) and names none; so
# r14/checks/spare_registers.py runs first on the same netlist: the ladder must name
# every register but the spares, one to one, and no spare, and each spare must be tied by
# a spare tie of its island and read by nothing but the scan path. Both run. The
# reference is the design file's RTL list, as synthesis reads it
R15_EQ_SYNTH_DIR ?= $(R15_CHECK_ROOT)/synth
r15-equivalence:
	$(call r15_need,$(R15_CHECK_NETLIST) $(R15_CHECK_SPARES) $(R15_EQ_SYNTH_DIR)/stages/ladder.txt)
	mkdir -p $(call r15_check_dir,eqcheck)
	status=0; \
	$(PYTHON) r14/checks/spare_registers.py --kit asap7 --netlist $(R15_CHECK_NETLIST) \
	  --spares $(R15_CHECK_SPARES) --ladder $(R15_EQ_SYNTH_DIR)/stages/ladder.txt \
	  --report $(call r15_check_dir,eqcheck)/spares.txt || status=1; \
	$(MAKE) -f $(R15_TOP_MAKEFILE) equivalence-place KIT=asap7 DESIGN_JSON=$(R15_CHECK_DESIGN) SYNTH_DIR=$(R15_EQ_SYNTH_DIR) \
	  EQ_PLACE_NETLIST=$(R15_CHECK_NETLIST) EQ_PLACE_DIR=$(call r15_check_dir,eqcheck)/run \
	  CHECK_THREADS=$(R15_CHECK_THREADS) || status=1; \
	exit $$status

# ---- gate simulation --------------------------------------------------------------------
# the level's bench (the design file's: build/r14/src/tb with its case files) on the
# netlist, zero delay, from an unknown state: every run of the design file and the REV
# case, once for each seed of R15_GATESIM_SEEDS (the seed draws the bench's random stimuli)
r15-gatesim: r15-check-models
	$(call r15_need,$(R15_CHECK_NETLIST))
	rm -rf $(call r15_check_dir,gatesim)
	$(PYTHON) r14/checks/gate_bench.py --design $(R15_CHECK_DESIGN) --netlist $(R15_CHECK_NETLIST) \
	  --models $(R15_CELL_MODELS) --out $(call r15_check_dir,gatesim) --test rev --test reset_cut --threads $(R15_CHECK_THREADS) \
	  $(foreach seed,$(R15_GATESIM_SEEDS),--seed $(seed))

# ---- pins ---------------------------------------------------------------------------------
# outline, pins (signal and supply, shape by shape) and pin order of the layout against
# release 1.0's routed DEF of the ASAP7 macro
r15-pins-equal:
	$(call r15_need,$(R15_CHECK_DEF) $(R15_RELEASE10_DEF))
	mkdir -p $(call r15_check_dir,pins)
	$(PYTHON) r14/checks/pins_equal.py --old $(R15_RELEASE10_DEF) --new $(R15_CHECK_DEF) \
	  > $(call r15_check_dir,pins)/pins_equal.txt; \
	  status=$$?; cat $(call r15_check_dir,pins)/pins_equal.txt; exit $$status

# ---- SLVT share ---------------------------------------------------------------------------
# the share of super-low Vt cells among the netlist's logic cells (fill, taps and decaps
# not counted), within the cap
r15-slvt:
	$(call r15_need,$(R15_CHECK_NETLIST))
	mkdir -p $(call r15_check_dir,slvt)
	$(PYTHON) checks/slvt_share.py $(R15_CHECK_NETLIST) --cap $(R15_SLVT_CAP) \
	  > $(call r15_check_dir,slvt)/slvt_share.txt 2>&1; \
	  status=$$?; cat $(call r15_check_dir,slvt)/slvt_share.txt; exit $$status

# ---- the loop check, mended, on every level ------------------------------------------------
# checks/loop_corners.py read the typical extraction at every corner until release 1.5;
# each corner now reads its own (the flow's dsp_core_slow.spef and dsp_core_fast.spef
# beside the typical dsp_core.spef, scaled as sign-off scales its parasitic corners). This
# runs it again on every level whose routed layout is in build/, each with the inputs that
# the level's own loop target gives it (named beside each), into build/checks_loop_<level>
# (make checks-loop-levels; one level: make checks-loop-<level>). A level whose layout is
# missing fails its target. The level of this release is r15-loops
CHECKS_LOOP_LEVELS = asap7 ihp eco1_asap7 eco1_ihp asap7_fast asap7_r13 ihp_r13 asap7_r13m ihp_r13m ihp_lp
# kit, layout stage folder and constraints of each; the typical extraction is the stage's
# dsp_core.spef
# release 1.0 (checks/checks.mk, loop-corners with LOOP_STAGE=eco, as CI's release step)
checks_loop_asap7 = asap7 $(BUILD)/asap7/eco constraints/asap7/flow.sdc
checks_loop_ihp = ihp $(BUILD)/ihp/eco constraints/ihp/flow.sdc
# release 1.1 (eco/eco.mk, eco1-loop-corners)
checks_loop_eco1_asap7 = asap7 $(BUILD)/eco1/asap7/eco $(BUILD)/eco1/asap7/flow.sdc
checks_loop_eco1_ihp = ihp $(BUILD)/eco1/ihp/eco $(BUILD)/eco1/ihp/flow.sdc
# release 1.2 (grade/signoff.mk, grade-loops)
checks_loop_asap7_fast = asap7 $(BUILD)/asap7_fast/eco $(SDC_asap7_fast)
# release 1.3's bases (r13/signoff.mk, r13-loops-<kit>) and change (r13/change_signoff.mk,
# r13m-loops-<kit>)
checks_loop_asap7_r13 = asap7 $(BUILD)/asap7_r13/eco $(SDC_asap7_r13)
checks_loop_ihp_r13 = ihp $(BUILD)/ihp_r13/eco $(SDC_ihp_r13)
checks_loop_asap7_r13m = asap7 $(BUILD)/r13m/asap7_r13/eco $(BUILD)/r13m/asap7/flow.sdc
checks_loop_ihp_r13m = ihp $(BUILD)/r13m/ihp_r13/eco $(BUILD)/r13m/ihp/flow.sdc
# release 1.4 (r14/checks.mk, r14-loops, on the level's last stage)
checks_loop_ihp_lp = ihp $(BUILD)/ihp_lp/recover $(BUILD)/ihp_lp/flow.sdc

.PHONY: checks-loop-levels $(foreach level,$(CHECKS_LOOP_LEVELS),checks-loop-$(level))

# every level to its end, then the summary of their verdict lines
checks-loop-levels:
	status=0; \
	$(MAKE) -f $(R15_TOP_MAKEFILE) -k $(foreach level,$(CHECKS_LOOP_LEVELS),checks-loop-$(level)) || status=1; \
	for level in $(CHECKS_LOOP_LEVELS); do \
	  echo "$$level: $$(tail -n 1 $(BUILD)/checks_loop_$$level/check.log 2>/dev/null || echo 'no log')"; \
	done | tee $(BUILD)/checks_loop_levels.txt; \
	exit $$status

# one level: $(1) the level, $(2) kit, $(3) stage folder, $(4) constraints
define checks_loop_rules
checks-loop-$(1):
	$$(call r15_need,$(3)/dsp_core.def $(3)/dsp_core.spef $(3)/dsp_core_slow.spef $(3)/dsp_core_fast.spef $(4))
	mkdir -p $$(BUILD)/checks_loop_$(1)
	$$(PYTHON) checks/loop_corners.py --kit $(2) --def $(3)/dsp_core.def --sdc $(4) \
	  --spef $(3)/dsp_core.spef --propagated --work $$(BUILD)/checks_loop_$(1) --threads $$(R15_CHECK_THREADS) \
	  > $$(BUILD)/checks_loop_$(1)/check.log 2>&1; \
	  status=$$$$?; cat $$(BUILD)/checks_loop_$(1)/check.log; exit $$$$status
endef
$(foreach level,$(CHECKS_LOOP_LEVELS),$(eval $(call checks_loop_rules,$(level),$(word 1,$(checks_loop_$(level))),$(word 2,$(checks_loop_$(level))),$(word 3,$(checks_loop_$(level))))))

# ---- each check seen to fail on a bad input -----------------------------------------------
include r15/checks/faults.mk
