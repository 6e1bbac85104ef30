# release 1.4: the own checks of the low-power IHP base dsp_core_ihp_lp (issue 21,
# section 4; Architecture plan, section 10), on its layout of the stage given as STAGE
# (the level's last stage R14_LAST, the signed-off one: recover, or eco with RECOVER=0,
# unless told otherwise; CI gives STAGE=place where a check
# means something before routing). Modelled on release 1.3's own checks of the IHP base
# (r13/checks.mk, r13/signoff.mk); the scripts that the island clock gate changes are
# copies in r14/checks, the others are the project's checks/ scripts as release 1.3 runs
# them. Each check is a target of its own, writes its report into
# build/r14/checks_<check>_<stage>/ and fails when the check fails or cannot run:
#   make r14-spare-check      spare islands: count, mix with the island gate, reach of
#                             150 um, ties, open outputs, dont_touch; the gate's GATE on
#                             its island's tie-low, SCE on scan_en, GCLK on the island's
#                             two flops only (r14/checks/spare_cells.py)
#   make r14-rev-check        16 REV ties, eight nets, REV 0x30 (checks/rev_ties.py)
#   make r14-scan-chains      16 chains with the spare flops named after their ties and
#                             gates (checks/scan_chains.py, r14/checks/spare_registers.py)
#   make r14-flush            scan shift through all 16 chains with the spare flops in
#                             them, through their gates (make scan-flush)
#   make r14-reset            four-state run from an unknown state through both resets
#   make r14-loops            loops L1 and L2 at every corner (checks/loop_corners.py)
#   make r14-pass-through     two register stages and nothing else on the bus, with the
#                             bench's count of cycles compared (r14/checks/pass_through.py)
#   make r14-drop             the drop of each rail against the limit (2%) and the block's
#                             share (0.667%), from the level's sign-off report
#   make r14-equivalence      eqcheck of the netlist against the level's RTL, the spare
#                             flops and their gates named first
#   make r14-gatesim          the level's bench on the netlist, every run of the design
#                             file, the REV case and release 1.6's reset-cut case, with two
#                             seeds (r14/checks/gate_bench.py)
#   make r14-pins-equal       outline, pins and pin order equal to release 1.0's routed
#                             DEF (r14/checks/pins_equal.py)
#   make r18-overflow-ihp-lp  the global-route overflow within the figure stated before
#                             (r18/r18.mk)
#   make r14-own-checks       all of the above, each run to its end (make -k)
#   make r14-check-faults     each check above seen to fail on a bad input (r14/checks/faults.mk)
#
# Read from r14/layout.mk: R14_LAYOUT (build/ihp_lp), R14_SDC, R14_SPARE_PLAN and
# R14_RTL_DIR; from r13/function.mk: R13_MODELS and its target r13-function-models; from
# r13/checks.mk: R13_CHECK_LEFS_ihp, R13_REV_BOUND_ihp and R13_REV_BOUND_TO. Include it
# after those files (r14/signoff.mk does). The design file is named here: r14/layout.mk
# and r14/function.mk each set R14_DESIGN, to different files.

# sub-makes read the same top makefile (as r13/change.mk's do)
R14_TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

R14_CHECK_STAGE = $(or $(STAGE),$(R14_LAST))
# the layout checked (another folder, such as a trial's, may be given) and the tag that
# names its report folders
R14_CHECK_ROOT ?= $(or $(R14_LAYOUT),$(BUILD)/ihp_lp)
R14_CHECK_LAYOUT ?= $(R14_CHECK_ROOT)/$(R14_CHECK_STAGE)
R14_CHECK_TAG ?= $(R14_CHECK_STAGE)
r14_check_dir = $(BUILD)/r14/checks_$(1)_$(R14_CHECK_TAG)
R14_CHECK_NETLIST = $(R14_CHECK_LAYOUT)/dsp_core.v
R14_CHECK_DEF = $(R14_CHECK_LAYOUT)/dsp_core.def

# the placement stage's records, which no later stage changes: the spare islands and
# cells (r14/flow/spares.tcl), and the scan chains, stitched after the spares are placed
R14_CHECK_SPARES ?= $(R14_CHECK_ROOT)/place/spares.txt
R14_CHECK_CHAINS ?= $(R14_CHECK_ROOT)/place/scan_chains.txt
# the spare plan that the layout was made with (the record must hold its mix)
R14_CHECK_PLAN ?= $(or $(R14_SPARE_PLAN),flow/ihp_lp/spares.plan)
# the level's design file, RTL (for the synchronisers) and constraints
R14_CHECK_DESIGN ?= designs/dsp_core_ihp_lp.json
R14_CHECK_RTL ?= $(or $(R14_RTL_DIR),$(BUILD)/r16/src/rtl)
R14_CHECK_SDC ?= $(or $(R14_SDC),$(R14_CHECK_ROOT)/flow.sdc)
R14_CHECK_LEFS = $(R13_CHECK_LEFS_ihp)
R14_CHECK_LEF_ARGS = $(foreach lef,$(R14_CHECK_LEFS),--lef $(lef))

# REV of the level: 0x30 (base revision 3, metal revision 0), release 1.6's RTL with the
# register port's reset mend (r16/rtl.patch), with release 1.3's bound for the ties'
# distance from the read-data registers
R14_REV_VALUE ?= 0x30

# the level's clock in ns (196.608 MHz), as its limits give it
R14_CLK_NS = 5.08626

# the drop of each rail: the limit (the IHP limits' ir_drop_pct, 2%) and the block's share
# (Floorplan and clocking, 5.4: 0.667% on IHP; Architecture plan, section 10), with six
# and three decimals: drop_per_rail.py compares the figure rounded to the bound's decimals
R14_DROP_LIMIT = 2.000000
R14_DROP_SHARE = 0.667
# the sign-off report whose ir check gives the rails' drops: the level's whole run, or
# another run's (an --only ir run into a folder of its own) given here
R14_SIGNOFF_REPORT ?= $(BUILD)/signoff/dsp_core_ihp_lp/report.json

R14_CHECK_THREADS ?= 4

R14_OWN_CHECKS = r14-spare-check r14-rev-check r14-scan-chains r14-flush r14-reset r14-loops \
	r14-pass-through r14-drop r14-equivalence r14-gatesim r14-pins-equal r18-overflow-ihp-lp
.PHONY: r14-own-checks r14-check-inputs $(R14_OWN_CHECKS)

r14-own-checks:
	$(MAKE) -f $(R14_TOP_MAKEFILE) -k $(R14_OWN_CHECKS)

# a check reads the layout and does not make it: a missing input fails the check
r14_need = @for file in $(1); do test -f $$file || { echo "$@: missing $$file (make r14-layout, or r14-place for STAGE=place)"; exit 1; }; done

# ---- spare islands ---------------------------------------------------------------------
# the dont_touch flags come from the database, read by the tool that wrote it (a DEF holds
# none); the placement stage's record names the spares
r14-spare-check:
	$(call r14_need,$(R14_CHECK_LAYOUT)/dsp_core.odb $(R14_CHECK_DEF) $(R14_CHECK_SPARES) $(R14_CHECK_PLAN))
	mkdir -p $(call r14_check_dir,spare)
	rm -f $(call r14_check_dir,spare)/dont_touch.txt
	ODB=$(R14_CHECK_LAYOUT)/dsp_core.odb OUT=$(call r14_check_dir,spare)/dont_touch.txt PATTERN='spare_*' \
	$(LAYOUT_RUN) r13/checks/dont_touch_dump.tcl > $(call r14_check_dir,spare)/dont_touch.log 2>&1 \
	  || (tail -n 5 $(call r14_check_dir,spare)/dont_touch.log; exit 1)
	$(PYTHON) r14/checks/spare_cells.py --kit ihp --plan $(R14_CHECK_PLAN) --record $(R14_CHECK_SPARES) \
	  --def $(R14_CHECK_DEF) --dont-touch $(call r14_check_dir,spare)/dont_touch.txt $(R14_CHECK_LEF_ARGS) \
	  > $(call r14_check_dir,spare)/spare_cells.txt; \
	  status=$$?; cat $(call r14_check_dir,spare)/spare_cells.txt; exit $$status

# ---- REV -------------------------------------------------------------------------------
r14-rev-check:
	$(call r14_need,$(R14_CHECK_NETLIST) $(R14_CHECK_DEF))
	mkdir -p $(call r14_check_dir,rev)
	$(PYTHON) checks/rev_ties.py --kit ihp --netlist $(R14_CHECK_NETLIST) --def $(R14_CHECK_DEF) \
	  $(R14_CHECK_LEF_ARGS) --expect $(R14_REV_VALUE) --bound $(R13_REV_BOUND_ihp) --bound-to $(R13_REV_BOUND_TO) \
	  > $(call r14_check_dir,rev)/rev_ties.txt; \
	  status=$$?; cat $(call r14_check_dir,rev)/rev_ties.txt; exit $$status

# ---- scan --------------------------------------------------------------------------------
# the chains of the netlist (checks/scan_chains.py: every scan flop on one of the sixteen
# chains, clocked from clk or cfg_clk as its chain is, through buffers and clock gates,
# enabled by scan_en; balanced; equal to the flow's report; no chain ending on a
# synchroniser), with the level's RTL for the synchronisers. It counts the spare flops
# and names none; r14/checks/spare_registers.py then names each, after checking its tie,
# its clock (through its island's gate where there is one), that nothing but the chain
# reads it and that the report holds it once. Both run; either failing fails the target
r14-scan-chains:
	$(call r14_need,$(R14_CHECK_NETLIST) $(R14_CHECK_SPARES) $(R14_CHECK_CHAINS))
	mkdir -p $(call r14_check_dir,chains)
	status=0; \
	$(PYTHON) checks/scan_chains.py $(R14_CHECK_NETLIST) --kit ihp --rtl $(R14_CHECK_RTL) \
	  --report $(R14_CHECK_CHAINS) > $(call r14_check_dir,chains)/scan_chains.txt || status=1; \
	tail -n 3 $(call r14_check_dir,chains)/scan_chains.txt; \
	$(PYTHON) r14/checks/spare_registers.py --kit ihp --netlist $(R14_CHECK_NETLIST) \
	  --spares $(R14_CHECK_SPARES) --chains $(R14_CHECK_CHAINS) \
	  --report $(call r14_check_dir,chains)/spares.txt || status=1; \
	exit $$status

# scan shift through all sixteen chains of the netlist with the project's flush bench, from
# the placement stage's chain report; the spare flops are named first, each on its chain
# and place in that report, so that the pass says that they were shifted through (on a
# gated island, through its gate: in shift scan_en opens it through SCE). Both run
r14-flush:
	$(call r14_need,$(R14_CHECK_NETLIST) $(R14_CHECK_SPARES) $(R14_CHECK_CHAINS))
	mkdir -p $(call r14_check_dir,flush)
	status=0; \
	$(PYTHON) r14/checks/spare_registers.py --kit ihp --netlist $(R14_CHECK_NETLIST) \
	  --spares $(R14_CHECK_SPARES) --chains $(R14_CHECK_CHAINS) \
	  --report $(call r14_check_dir,flush)/spares.txt || status=1; \
	$(MAKE) -f $(R14_TOP_MAKEFILE) scan-flush KIT=ihp FLUSH_NETLIST=$(R14_CHECK_NETLIST) FLUSH_REPORT=$(R14_CHECK_CHAINS) \
	  FLUSH_DIR=$(call r14_check_dir,flush) || status=1; \
	exit $$status

# ---- reset ------------------------------------------------------------------------------
# four-state run of the netlist from an unknown state through both resets, at the level's
# clock, with the project's reset bench (tb/reset_x_tb.sv and rtl/dsp_pkg.sv of release
# 1.0, which the patches of releases 1.1 to 1.4 leave as they are)
r14-reset:
	$(call r14_need,$(R14_CHECK_NETLIST))
	$(MAKE) -f $(R14_TOP_MAKEFILE) reset-x KIT=ihp RESET_NETLIST=$(R14_CHECK_NETLIST) RESET_DIR=$(call r14_check_dir,reset) \
	  FUNC_CLK_NS_ihp=$(R14_CLK_NS)

# ---- loops -------------------------------------------------------------------------------
# loop slack of L1 and L2 in both clusters at the slow, typical and fast corners, on the
# routed layout's extracted wires and the level's constraints, clocks through the built
# tree (ideal clocks and estimated wires at STAGE=place)
R14_LOOP_SPEF = $(if $(filter floorplan place,$(R14_CHECK_STAGE)),,$(R14_CHECK_LAYOUT)/dsp_core.spef)
r14-loops: $(R14_CHECK_SDC)
	$(call r14_need,$(R14_CHECK_DEF) $(R14_LOOP_SPEF))
	mkdir -p $(call r14_check_dir,loops)
	$(PYTHON) checks/loop_corners.py --kit ihp --def $(R14_CHECK_DEF) --sdc $(R14_CHECK_SDC) \
	  $(if $(R14_LOOP_SPEF),--spef $(R14_LOOP_SPEF) --propagated) \
	  --work $(call r14_check_dir,loops) --threads $(R14_CHECK_THREADS)

# ---- pass-through -------------------------------------------------------------------------
# the pass-through in two cycles: the netlist's structure (two registers on clk, buffers
# only, nothing else on the bus) and the bench's own comparison of each output with the
# input of two cycles before, in every cycle of the workload run and the random run of
# the level's bench on the same netlist
r14-pass-through: r13-function-models
	$(call r14_need,$(R14_CHECK_NETLIST))
	rm -rf $(call r14_check_dir,pass)
	mkdir -p $(call r14_check_dir,pass)
	$(PYTHON) r14/checks/gate_bench.py --design $(R14_CHECK_DESIGN) --netlist $(R14_CHECK_NETLIST) \
	  --models $(R13_MODELS)/ihp --out $(call r14_check_dir,pass) --tests-only --test workload --test random \
	  --threads $(R14_CHECK_THREADS)
	$(PYTHON) r14/checks/pass_through.py --kit ihp --netlist $(R14_CHECK_NETLIST) $(R14_CHECK_LEF_ARGS) \
	  $(foreach test,workload random,--bench-log "$(call r14_check_dir,pass)/test=$(test),cfg_period_ns=20.log") \
	  > $(call r14_check_dir,pass)/pass_through.txt; \
	  status=$$?; cat $(call r14_check_dir,pass)/pass_through.txt; exit $$status

# ---- drop ----------------------------------------------------------------------------------
# the static drop of each rail, read from a sign-off report that must be newer than the
# layout's DEF (an earlier run's figures are not read): each rail within the limit and
# within the block's share. Sign-off's own limit and the level's goal bound only the
# worse rail (ir_drop_pct)
r14-drop:
	@test -f $(R14_SIGNOFF_REPORT) && test $(R14_SIGNOFF_REPORT) -nt $(R14_CHECK_DEF) \
	  || (echo "r14-drop: $(R14_SIGNOFF_REPORT) is missing or older than $(R14_CHECK_DEF):" \
	    "run make r14-signoff-level (or give R14_SIGNOFF_REPORT of a newer run)"; exit 1)
	status=0; \
	echo "r14-drop: each rail against the limit, $(R14_DROP_LIMIT) %"; \
	$(PYTHON) checks/drop_per_rail.py $(R14_SIGNOFF_REPORT) \
	  --bound VDD=$(R14_DROP_LIMIT) --bound VSS=$(R14_DROP_LIMIT) || status=1; \
	echo "r14-drop: each rail against the block's share, $(R14_DROP_SHARE) %"; \
	$(PYTHON) checks/drop_per_rail.py $(R14_SIGNOFF_REPORT) \
	  --bound VDD=$(R14_DROP_SHARE) --bound VSS=$(R14_DROP_SHARE) || status=1; \
	exit $$status

# ---- equivalence -----------------------------------------------------------------------
# the netlist against the level's RTL, by the project's equivalence step with the level's
# synthesis stages as hints. The step proves the spare flops as free registers that no
# compare point sees (scan_en is held at 0) and names none; so
# r14/checks/spare_registers.py runs first on the same netlist: the ladder must name
# every register but the spares, one to one, and no spare, and each spare must be tied by
# a spare tie of its island, clocked through its island's gate where there is one, and
# read by nothing but the scan path (its table names each flop with its gate). Both run.
# The reference is the design file's RTL list (build/r14/src/rtl), as synthesis reads it
R14_EQ_SYNTH_DIR ?= $(R14_CHECK_ROOT)/synth
r14-equivalence:
	$(call r14_need,$(R14_CHECK_NETLIST) $(R14_CHECK_SPARES) $(R14_EQ_SYNTH_DIR)/stages/ladder.txt)
	mkdir -p $(call r14_check_dir,eqcheck)
	status=0; \
	$(PYTHON) r14/checks/spare_registers.py --kit ihp --netlist $(R14_CHECK_NETLIST) \
	  --spares $(R14_CHECK_SPARES) --ladder $(R14_EQ_SYNTH_DIR)/stages/ladder.txt \
	  --report $(call r14_check_dir,eqcheck)/spares.txt || status=1; \
	$(MAKE) -f $(R14_TOP_MAKEFILE) equivalence-place KIT=ihp DESIGN_JSON=$(R14_CHECK_DESIGN) SYNTH_DIR=$(R14_EQ_SYNTH_DIR) \
	  EQ_PLACE_NETLIST=$(R14_CHECK_NETLIST) EQ_PLACE_DIR=$(call r14_check_dir,eqcheck)/run \
	  CHECK_THREADS=$(R14_CHECK_THREADS) || status=1; \
	exit $$status

# ---- gate simulation --------------------------------------------------------------------
# the level's bench (build/r14/src/tb with its case files) on the netlist, zero delay, from
# an unknown state: every run of the design file and the REV case (REV 0x30), once for
# each seed of R14_GATESIM_SEEDS. The seed draws the bench's random stimuli (the random
# run's gaps and junk words, the register port's traffic, the memory model's unwritten
# words); release 1.4's record ran seed 1 alone, release 1.5 two seeds (issue 25,
# section 5)
R14_GATESIM_SEEDS ?= 1 2
r14-gatesim: r13-function-models
	$(call r14_need,$(R14_CHECK_NETLIST))
	rm -rf $(call r14_check_dir,gatesim)
	$(PYTHON) r14/checks/gate_bench.py --design $(R14_CHECK_DESIGN) --netlist $(R14_CHECK_NETLIST) \
	  --models $(R13_MODELS)/ihp --out $(call r14_check_dir,gatesim) --test rev --test reset_cut --threads $(R14_CHECK_THREADS) \
	  $(foreach seed,$(R14_GATESIM_SEEDS),--seed $(seed))

# ---- pins ---------------------------------------------------------------------------------
# outline, pins (signal and supply, shape by shape) and pin order of the layout against
# release 1.0's routed DEF of the IHP macro
R14_RELEASE10_DEF ?= $(BUILD)/ihp/eco/dsp_core.def
r14-pins-equal:
	$(call r14_need,$(R14_CHECK_DEF) $(R14_RELEASE10_DEF))
	mkdir -p $(call r14_check_dir,pins)
	$(PYTHON) r14/checks/pins_equal.py --old $(R14_RELEASE10_DEF) --new $(R14_CHECK_DEF) \
	  > $(call r14_check_dir,pins)/pins_equal.txt; \
	  status=$$?; cat $(call r14_check_dir,pins)/pins_equal.txt; exit $$status

# ---- each check seen to fail on a bad input -----------------------------------------------
include r14/checks/faults.mk
