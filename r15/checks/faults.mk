# release 1.5: each own check of r15/checks.mk (and the comparison of the hand-off views,
# r15/handoff.mk) seen to fail on a bad input, as release 1.4's r14/checks/faults.mk does
# for its level; and the two checks mended in release 1.5 (the loop check and release
# 1.3's drop check) seen to fail on the bad input that the fault let pass. Included by
# r15/checks.mk.
#   make r15-check-faults    every demonstration of the level's checks, each to its end;
#                            the target fails if any check passed its bad input or could
#                            not judge it. R15_FAULT_LIST names some of them alone
#   make checks-loop-fault   the mended loop check on release 1.4's IHP level with clk's
#                            period cut into the gap that the fault hid; and the typical
#                            extraction given as the slow corner's, which it refuses
#   make checks-drop-fault   release 1.3's mended drop check on an IHP base's sign-off
#                            report whose rails are set to 2.5% (over IHP's 2% limit,
#                            under the 3% that the check used to apply)
# Each bad input is a copy of the checked layout's own file (STAGE, R15_CHECK_ROOT as for
# the checks) with one fault written into it by r15/checks/bad_copy.py, in
# build/r15/checks_faults_<stage>/; the check then runs on the copy in place of the
# file, and must fail as a check fails (exit 1 of its script, or the FAIL line of a
# simulation or proof), not as a run that cannot judge (exit 2). summary.txt lists each.
# The island gate's faults run where the plan lists the gate.

R15_FAULTS = $(BUILD)/r15/checks_faults_$(R15_CHECK_TAG)
R15_BAD_COPY = $(PYTHON) r15/checks/bad_copy.py --kit asap7
# the plan lists the island gate
R15_CHECK_GATED = $(shell grep -l '^cell clockgate ' $(R15_CHECK_PLAN) 2>/dev/null)

# the plan holds the gates' enable on a net of the design (gate_enable, rst)
R15_CHECK_GATE_ENABLE = $(shell grep -l '^gate_enable ' $(R15_CHECK_PLAN) 2>/dev/null)

# one line of the summary: fault, check, what was seen (the caller tests the status)
r15_fault_line = echo "$(1): $(2)" | tee -a $(R15_FAULTS)/summary.txt

R15_FAULT_TARGETS = r15-fault-spare r15-fault-rev r15-fault-chains r15-fault-flush r15-fault-reset \
	r15-fault-loops r15-fault-pass-through r15-fault-drop r15-fault-equivalence r15-fault-equivalence-port \
	r15-fault-gatesim \
	r15-fault-pins r15-fault-slvt r15-fault-compare-views
R15_FAULT_LIST ?= $(R15_FAULT_TARGETS)
.PHONY: r15-check-faults $(R15_FAULT_TARGETS) checks-loop-fault checks-drop-fault

r15-check-faults:
	rm -rf $(R15_FAULTS)
	mkdir -p $(R15_FAULTS)
	status=0; \
	$(MAKE) -f $(R15_TOP_MAKEFILE) -k $(R15_FAULT_LIST) || status=1; \
	echo "r15-check-faults: summary $(R15_FAULTS)/summary.txt"; \
	cat $(R15_FAULTS)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "r15-check-faults: FAIL, a check passed or could not judge its bad input"; fi; \
	exit $$status

# runs a command that must exit 1: $(1) the fault's name, $(2) the command, $(3) its log
r15_must_fail = $(2) > $(3) 2>&1; status=$$?; tail -n 4 $(3); \
	if [ $$status -eq 1 ]; then $(call r15_fault_line,$(1),failed as it should (exit 1)); \
	else $(call r15_fault_line,$(1),NOT SEEN (exit $$status$(comma) 1 expected)); exit 1; fi

# the plan check on a copy of the plan with a reach of 30 um; the spare check on a DEF
# with spare_c0r0_flop0's clock pin off its net; on a gated plan, also with
# spare_c0r0_clockgate0's enable on its pair's tie-high, and where the plan holds the
# enable on rst, with the enable on the input of the inverter that drives rst (its inverse)
r15-fault-spare:
	mkdir -p $(R15_FAULTS)/spare
	$(R15_BAD_COPY) --fault plan-reach --value 30 --input $(R15_CHECK_PLAN) --output $(R15_FAULTS)/spare/spares.plan
	$(call r15_must_fail,spare plan / plan-reach,$(PYTHON) r15/checks/spare_plan.py --base $(R15_BASE_PLAN) \
	  --plan $(R15_FAULTS)/spare/spares.plan,$(R15_FAULTS)/spare/spare_plan.log)
	ODB=$(R15_CHECK_LAYOUT)/dsp_core.odb OUT=$(R15_FAULTS)/spare/dont_touch.txt PATTERN='spare_*' \
	$(LAYOUT_RUN) r13/checks/dont_touch_dump.tcl > $(R15_FAULTS)/spare/dont_touch.log 2>&1
	$(R15_BAD_COPY) --fault def-flop-clock-open --input $(R15_CHECK_DEF) --output $(R15_FAULTS)/spare/clock_open.def
	$(call r15_must_fail,spare check / def-flop-clock-open,$(PYTHON) r15/checks/spare_cells.py --kit asap7 \
	  --plan $(R15_CHECK_PLAN) --record $(R15_CHECK_SPARES) --def $(R15_FAULTS)/spare/clock_open.def \
	  --dont-touch $(R15_FAULTS)/spare/dont_touch.txt $(R15_CHECK_LEF_ARGS),$(R15_FAULTS)/spare/clock_open.log)
	$(if $(R15_CHECK_GATED),$(R15_BAD_COPY) --fault def-gate-enable-high --input $(R15_CHECK_DEF) \
	  --output $(R15_FAULTS)/spare/gate_high.def)
	$(if $(R15_CHECK_GATED),$(call r15_must_fail,spare check / def-gate-enable-high,$(PYTHON) r15/checks/spare_cells.py \
	  --kit asap7 --plan $(R15_CHECK_PLAN) --record $(R15_CHECK_SPARES) --def $(R15_FAULTS)/spare/gate_high.def \
	  --dont-touch $(R15_FAULTS)/spare/dont_touch.txt $(R15_CHECK_LEF_ARGS),$(R15_FAULTS)/spare/gate_high.log))
	$(if $(R15_CHECK_GATE_ENABLE),$(R15_BAD_COPY) --fault def-gate-enable-inverse --input $(R15_CHECK_DEF) \
	  --output $(R15_FAULTS)/spare/gate_inverse.def)
	$(if $(R15_CHECK_GATE_ENABLE),$(call r15_must_fail,spare check / def-gate-enable-inverse,$(PYTHON) r15/checks/spare_cells.py \
	  --kit asap7 --plan $(R15_CHECK_PLAN) --record $(R15_CHECK_SPARES) --def $(R15_FAULTS)/spare/gate_inverse.def \
	  --dont-touch $(R15_FAULTS)/spare/dont_touch.txt $(R15_CHECK_LEF_ARGS),$(R15_FAULTS)/spare/gate_inverse.log))

# the REV check on a netlist whose REV bit 0 takes the other tie of its pair
r15-fault-rev:
	mkdir -p $(R15_FAULTS)/rev
	$(R15_BAD_COPY) --fault netlist-rev-bit0 --input $(R15_CHECK_NETLIST) --output $(R15_FAULTS)/rev/dsp_core.v
	$(call r15_must_fail,REV check / netlist-rev-bit0,$(PYTHON) checks/rev_ties.py --kit asap7 \
	  --netlist $(R15_FAULTS)/rev/dsp_core.v --def $(R15_CHECK_DEF) $(R15_CHECK_LEF_ARGS) --expect $(R15_REV_VALUE) \
	  --bound $(R15_REV_BOUND) --bound-to $(R15_REV_BOUND_TO),$(R15_FAULTS)/rev/rev_ties.log)

# the chain checks on a chain report without its first spare flop
r15-fault-chains:
	mkdir -p $(R15_FAULTS)/chains
	$(R15_BAD_COPY) --fault report-drop-spare-flop --input $(R15_CHECK_CHAINS) --output $(R15_FAULTS)/chains/scan_chains.txt
	$(call r15_must_fail,scan chains / report-drop-spare-flop,$(PYTHON) checks/scan_chains.py $(R15_CHECK_NETLIST) \
	  --kit asap7 --rtl $(R15_CHECK_RTL) --report $(R15_FAULTS)/chains/scan_chains.txt,$(R15_FAULTS)/chains/scan_chains.log)
	$(call r15_must_fail,spare flops in the chains / report-drop-spare-flop,$(PYTHON) r14/checks/spare_registers.py \
	  --kit asap7 --netlist $(R15_CHECK_NETLIST) --spares $(R15_CHECK_SPARES) \
	  --chains $(R15_FAULTS)/chains/scan_chains.txt,$(R15_FAULTS)/chains/spare_registers.log)

# the scan flush on a netlist whose island c0r0 does not shift: its gate's test enable on
# 0 where the plan has the gate, else its first spare flop's clock on 0. The flush's own
# verdict line must say FAIL
R15_FLUSH_FAULT = $(if $(R15_CHECK_GATED),netlist-gate-test-low,netlist-flop-clock-low)
r15-fault-flush:
	mkdir -p $(R15_FAULTS)/flush
	$(R15_BAD_COPY) --fault $(R15_FLUSH_FAULT) --input $(R15_CHECK_NETLIST) --output $(R15_FAULTS)/flush/dsp_core.v
	$(MAKE) -f $(R15_TOP_MAKEFILE) scan-flush KIT=asap7 FLUSH_NETLIST=$(R15_FAULTS)/flush/dsp_core.v \
	  FLUSH_REPORT=$(R15_CHECK_CHAINS) FLUSH_DIR=$(R15_FAULTS)/flush CHECK_THREADS=$(R15_CHECK_THREADS) \
	  > $(R15_FAULTS)/flush/make.log 2>&1; \
	status=$$?; grep "scan_flush: FAIL\|mismatched [1-9]" $(R15_FAULTS)/flush/make.log | head -4; \
	if [ $$status -ne 0 ] && grep -q "^scan_flush: FAIL" $(R15_FAULTS)/flush/flush.log; then \
	  $(call r15_fault_line,scan flush / $(R15_FLUSH_FAULT),failed as it should (scan_flush: FAIL)); \
	else $(call r15_fault_line,scan flush / $(R15_FLUSH_FAULT),NOT SEEN (make exit $$status)); exit 1; fi

# the four-state reset run on a netlist whose cfg_ack register takes its own output
r15-fault-reset:
	mkdir -p $(R15_FAULTS)/reset
	$(R15_BAD_COPY) --fault netlist-hold-cfg-ack --input $(R15_CHECK_NETLIST) --output $(R15_FAULTS)/reset/dsp_core.v
	$(MAKE) -f $(R15_TOP_MAKEFILE) reset-x KIT=asap7 RESET_NETLIST=$(R15_FAULTS)/reset/dsp_core.v \
	  RESET_DIR=$(R15_FAULTS)/reset FUNC_CLK_NS_asap7=$(R15_CLK_NS) CHECK_THREADS=$(R15_CHECK_THREADS) \
	  > $(R15_FAULTS)/reset/make.log 2>&1; \
	status=$$?; grep "reset_x:" $(R15_FAULTS)/reset/reset_x.log | tail -n 3; \
	if [ $$status -ne 0 ] && grep -q "reset_x: FAIL" $(R15_FAULTS)/reset/reset_x.log; then \
	  $(call r15_fault_line,four-state reset / netlist-hold-cfg-ack,failed as it should (reset_x: FAIL)); \
	else $(call r15_fault_line,four-state reset / netlist-hold-cfg-ack,NOT SEEN (make exit $$status)); exit 1; fi

# the loop check with clk's period a tenth of the level's in the constraints
r15-fault-loops:
	mkdir -p $(R15_FAULTS)/loops
	$(R15_BAD_COPY) --fault sdc-fast-clock --input $(R15_CHECK_SDC) --output $(R15_FAULTS)/loops/flow.sdc
	$(call r15_must_fail,loops / sdc-fast-clock,$(PYTHON) checks/loop_corners.py --kit asap7 --def $(R15_CHECK_DEF) \
	  --sdc $(R15_FAULTS)/loops/flow.sdc $(if $(R15_LOOP_SPEF),--spef $(R15_LOOP_SPEF) --propagated) \
	  --work $(R15_FAULTS)/loops --threads $(R15_CHECK_THREADS),$(R15_FAULTS)/loops/loops.log)

# the pass-through check on a netlist whose bit 5 skips its first register: the bench's
# workload run on it fails, and the structure fails
r15-fault-pass-through: r15-check-models
	mkdir -p $(R15_FAULTS)/pass
	$(R15_BAD_COPY) --fault netlist-pass-bypass --input $(R15_CHECK_NETLIST) --output $(R15_FAULTS)/pass/dsp_core.v
	$(call r15_must_fail,pass-through bench run / netlist-pass-bypass,$(PYTHON) r14/checks/gate_bench.py \
	  --design $(R15_CHECK_DESIGN) --netlist $(R15_FAULTS)/pass/dsp_core.v --models $(R15_CELL_MODELS) \
	  --out $(R15_FAULTS)/pass --tests-only --test workload --threads $(R15_CHECK_THREADS),$(R15_FAULTS)/pass/gate_bench.log)
	$(call r15_must_fail,pass-through structure / netlist-pass-bypass,$(PYTHON) r14/checks/pass_through.py --kit asap7 \
	  --netlist $(R15_FAULTS)/pass/dsp_core.v $(R15_CHECK_LEF_ARGS),$(R15_FAULTS)/pass/pass_through.log)

# the drop check on two copies of the sign-off report: each rail 0.01% over the share
# (under the limit: the share's bound alone must fail), and 0.01% over the limit (the
# limit's bound must fail); both bounds read from the level's limits file, as the check
# reads them
r15-fault-drop:
	mkdir -p $(R15_FAULTS)/drop
	$(PYTHON) r13/checks/drop_limit.py $(R15_LIMITS) > $(R15_FAULTS)/drop/limit.txt
	$(PYTHON) r13/checks/drop_limit.py --goal $(R15_LIMITS) > $(R15_FAULTS)/drop/share.txt
	$(R15_BAD_COPY) --fault report-drop-set --value $$(awk '{printf "%.2f", $$1 + 0.01}' $(R15_FAULTS)/drop/share.txt) \
	  --input $(R15_SIGNOFF_REPORT) --output $(R15_FAULTS)/drop/over_share.json
	$(R15_BAD_COPY) --fault report-drop-set --value $$(awk '{printf "%.2f", $$1 + 0.01}' $(R15_FAULTS)/drop/limit.txt) \
	  --input $(R15_SIGNOFF_REPORT) --output $(R15_FAULTS)/drop/over_limit.json
	@echo "the copy over the share is under the limit: the limit's bound passes it"
	$(PYTHON) checks/drop_per_rail.py $(R15_FAULTS)/drop/over_share.json --bound VDD=$$(cat $(R15_FAULTS)/drop/limit.txt) \
	  --bound VSS=$$(cat $(R15_FAULTS)/drop/limit.txt)
	$(call r15_must_fail,drop against the share / report-drop-set over the share,$(PYTHON) checks/drop_per_rail.py \
	  $(R15_FAULTS)/drop/over_share.json --bound VDD=$$(cat $(R15_FAULTS)/drop/share.txt) \
	  --bound VSS=$$(cat $(R15_FAULTS)/drop/share.txt),$(R15_FAULTS)/drop/over_share.log)
	$(call r15_must_fail,drop against the limit / report-drop-set over the limit,$(PYTHON) checks/drop_per_rail.py \
	  $(R15_FAULTS)/drop/over_limit.json --bound VDD=$$(cat $(R15_FAULTS)/drop/limit.txt) \
	  --bound VSS=$$(cat $(R15_FAULTS)/drop/limit.txt),$(R15_FAULTS)/drop/over_limit.log)

# the equivalence step on a netlist with one NAND made a NOR
r15-fault-equivalence:
	mkdir -p $(R15_FAULTS)/eqcheck
	$(R15_BAD_COPY) --fault netlist-swap-gate --input $(R15_CHECK_NETLIST) --output $(R15_FAULTS)/eqcheck/dsp_core.v
	$(MAKE) -f $(R15_TOP_MAKEFILE) equivalence-place KIT=asap7 DESIGN_JSON=$(R15_CHECK_DESIGN) SYNTH_DIR=$(R15_EQ_SYNTH_DIR) \
	  EQ_PLACE_NETLIST=$(R15_FAULTS)/eqcheck/dsp_core.v EQ_PLACE_DIR=$(R15_FAULTS)/eqcheck/run \
	  CHECK_THREADS=$(R15_CHECK_THREADS) > $(R15_FAULTS)/eqcheck/make.log 2>&1; \
	status=$$?; grep "Verdict\|equivalence-place: exit" $(R15_FAULTS)/eqcheck/make.log | cut -c1-200; \
	if [ $$status -ne 0 ] && grep -q "^equivalence-place: exit 1$$" $(R15_FAULTS)/eqcheck/make.log; then \
	  $(call r15_fault_line,equivalence / netlist-swap-gate,failed as it should (eqcheck exit 1$(comma) not equivalent)); \
	else $(call r15_fault_line,equivalence / netlist-swap-gate,NOT SEEN (make exit $$status)); exit 1; fi

# the equivalence step on a netlist whose port buffer of mem0_req is an inverter. Added in
# release 1.5 beside the NAND-made-NOR case above, which on the release 1.3 ASAP7 base
# (the layout that these rules were first run on) ended INCONCLUSIVE (eqcheck exit 2, no
# relation between the registers found) where exit 1 was expected: that case stays in as
# a listed miss where it misses, and this one shows a fault that eqcheck decides
r15-fault-equivalence-port:
	mkdir -p $(R15_FAULTS)/eqcheck_port
	$(R15_BAD_COPY) --fault netlist-port-invert --input $(R15_CHECK_NETLIST) --output $(R15_FAULTS)/eqcheck_port/dsp_core.v
	$(MAKE) -f $(R15_TOP_MAKEFILE) equivalence-place KIT=asap7 DESIGN_JSON=$(R15_CHECK_DESIGN) SYNTH_DIR=$(R15_EQ_SYNTH_DIR) \
	  EQ_PLACE_NETLIST=$(R15_FAULTS)/eqcheck_port/dsp_core.v EQ_PLACE_DIR=$(R15_FAULTS)/eqcheck_port/run \
	  CHECK_THREADS=$(R15_CHECK_THREADS) > $(R15_FAULTS)/eqcheck_port/make.log 2>&1; \
	status=$$?; grep "Verdict\|equivalence-place: exit" $(R15_FAULTS)/eqcheck_port/make.log | cut -c1-200; \
	if [ $$status -ne 0 ] && grep -q "^equivalence-place: exit 1$$" $(R15_FAULTS)/eqcheck_port/make.log; then \
	  $(call r15_fault_line,equivalence / netlist-port-invert,failed as it should (eqcheck exit 1$(comma) not equivalent)); \
	else $(call r15_fault_line,equivalence / netlist-port-invert,NOT SEEN (make exit $$status)); exit 1; fi

# the level's bench on the netlist whose REV bit 0 flipped: the REV case must fail with
# each seed
r15-fault-gatesim: r15-check-models
	mkdir -p $(R15_FAULTS)/gatesim
	$(R15_BAD_COPY) --fault netlist-rev-bit0 --input $(R15_CHECK_NETLIST) --output $(R15_FAULTS)/gatesim/dsp_core.v
	$(call r15_must_fail,gate simulation / netlist-rev-bit0,$(PYTHON) r14/checks/gate_bench.py --design $(R15_CHECK_DESIGN) \
	  --netlist $(R15_FAULTS)/gatesim/dsp_core.v --models $(R15_CELL_MODELS) --out $(R15_FAULTS)/gatesim \
	  --tests-only --test rev --threads $(R15_CHECK_THREADS) $(foreach seed,$(R15_GATESIM_SEEDS),--seed $(seed)),$(R15_FAULTS)/gatesim/gate_bench.log)
	@for seed in $(R15_GATESIM_SEEDS); do \
	  grep -q "^BAD  test=rev.*seed=$$seed:" $(R15_FAULTS)/gatesim/summary.txt \
	    || { $(call r15_fault_line,gate simulation / netlist-rev-bit0 seed $$seed,NOT SEEN (the run with this seed passed)); exit 1; }; \
	done

# the pin check on a DEF with bits 0 and 1 of pt_in_data swapped
r15-fault-pins:
	mkdir -p $(R15_FAULTS)/pins
	$(R15_BAD_COPY) --fault def-pin-swap --input $(R15_CHECK_DEF) --output $(R15_FAULTS)/pins/dsp_core.def
	$(call r15_must_fail,pins and pin order / def-pin-swap,$(PYTHON) r14/checks/pins_equal.py \
	  --old $(R15_RELEASE10_DEF) --new $(R15_FAULTS)/pins/dsp_core.def,$(R15_FAULTS)/pins/pins_equal.log)

# the SLVT check on a netlist whose low Vt logic cells are made SLVT, in netlist order,
# until 26% of the counted cells are
r15-fault-slvt:
	mkdir -p $(R15_FAULTS)/slvt
	$(R15_BAD_COPY) --fault netlist-slvt-over-cap --value 26 --input $(R15_CHECK_NETLIST) --output $(R15_FAULTS)/slvt/dsp_core.v
	$(call r15_must_fail,SLVT share / netlist-slvt-over-cap,$(PYTHON) checks/slvt_share.py $(R15_FAULTS)/slvt/dsp_core.v \
	  --cap $(R15_SLVT_CAP),$(R15_FAULTS)/slvt/slvt_share.log)

# the views' comparison with a hand-off folder whose LEF has those two pins swapped (the
# level's timing views linked); runs where the level's hand-off views exist (r15/handoff.mk)
r15-fault-compare-views:
	mkdir -p $(R15_FAULTS)/views/handoff
	for view in $(R15_HANDOFF_BUILD)/asap7_lp/handoff/dsp_core_*.lib; do \
	  ln -sf $(abspath $$view) $(R15_FAULTS)/views/handoff/; done
	$(R15_BAD_COPY) --fault lef-pin-swap --input $(R15_HANDOFF_BUILD)/asap7_lp/handoff/dsp_core.lef \
	  --output $(R15_FAULTS)/views/handoff/dsp_core.lef
	$(call r15_must_fail,view comparison / lef-pin-swap,$(PYTHON) checks/compare_views.py --kit asap7_lp \
	  --old $(BUILD)/asap7/handoff --new $(R15_FAULTS)/views/handoff --corners slow fast \
	  --report $(R15_FAULTS)/views/compare_views.txt,$(R15_FAULTS)/views/compare_views.log)

# ---- the two mended checks, each seen to fail on the input that its fault let pass --------
# The loop check: on release 1.4's IHP level (its last stage), clk's functional period cut
# from 5.08626 to 4.43626 ns, which puts the slow corner's loop L1 between the slack read
# on the typical wires (+0.044 ns in cluster 1, as the check read it until release 1.5)
# and the slack on the slow corner's own wires (-0.054 ns): the mended check must fail
# (exit 1). Then the same layout with the typical extraction given as the slow corner's
# file: the mended check must refuse it (exit 2, cannot judge: the file's capacitance unit
# is not the slow corner's)
CHECKS_LOOP_FAULT = $(BUILD)/checks_loop_fault
CHECKS_LOOP_FAULT_STAGE = $(BUILD)/ihp_lp/recover
CHECKS_LOOP_FAULT_SDC = $(BUILD)/ihp_lp/flow.sdc
CHECKS_LOOP_FAULT_PERIOD = 4.43626
checks-loop-fault:
	$(call r15_need,$(CHECKS_LOOP_FAULT_STAGE)/dsp_core.def $(CHECKS_LOOP_FAULT_STAGE)/dsp_core.spef $(CHECKS_LOOP_FAULT_SDC))
	rm -rf $(CHECKS_LOOP_FAULT)
	mkdir -p $(CHECKS_LOOP_FAULT)
	$(PYTHON) r15/checks/bad_copy.py --kit ihp --fault sdc-clock-period --value $(CHECKS_LOOP_FAULT_PERIOD) \
	  --input $(CHECKS_LOOP_FAULT_SDC) --output $(CHECKS_LOOP_FAULT)/flow.sdc
	$(PYTHON) checks/loop_corners.py --kit ihp --def $(CHECKS_LOOP_FAULT_STAGE)/dsp_core.def \
	  --sdc $(CHECKS_LOOP_FAULT)/flow.sdc --spef $(CHECKS_LOOP_FAULT_STAGE)/dsp_core.spef --propagated \
	  --work $(CHECKS_LOOP_FAULT)/period --threads $(R15_CHECK_THREADS) > $(CHECKS_LOOP_FAULT)/period.log 2>&1; \
	status=$$?; cat $(CHECKS_LOOP_FAULT)/period.log; \
	if [ $$status -eq 1 ]; then echo "checks-loop-fault: period $(CHECKS_LOOP_FAULT_PERIOD) ns: failed as it should (exit 1)"; \
	else echo "checks-loop-fault: period $(CHECKS_LOOP_FAULT_PERIOD) ns: NOT SEEN (exit $$status, 1 expected)"; exit 1; fi
	$(PYTHON) checks/loop_corners.py --kit ihp --def $(CHECKS_LOOP_FAULT_STAGE)/dsp_core.def \
	  --sdc $(CHECKS_LOOP_FAULT_SDC) --spef $(CHECKS_LOOP_FAULT_STAGE)/dsp_core.spef \
	  --spef-slow $(CHECKS_LOOP_FAULT_STAGE)/dsp_core.spef --propagated \
	  --work $(CHECKS_LOOP_FAULT)/typical_as_slow --threads $(R15_CHECK_THREADS) > $(CHECKS_LOOP_FAULT)/typical_as_slow.log 2>&1; \
	status=$$?; cat $(CHECKS_LOOP_FAULT)/typical_as_slow.log; \
	if [ $$status -eq 2 ]; then echo "checks-loop-fault: typical extraction as the slow corner's: refused as it should (exit 2)"; \
	else echo "checks-loop-fault: typical extraction as the slow corner's: NOT SEEN (exit $$status, 2 expected)"; exit 1; fi

# release 1.3's drop check (make r13-drop-ihp) on a copy of an IHP base's sign-off report
# (an --only ir run of dsp_core_ihp_r13, given as CHECKS_DROP_FAULT_REPORT) with each
# rail's drop set to 2.5%: over the IHP limit of 2%, under the 3% that the check applied
# to both kits until release 1.5. The check must fail on drop_per_rail's verdict
CHECKS_DROP_FAULT = $(BUILD)/r15/checks_drop_fault
CHECKS_DROP_FAULT_REPORT ?= $(BUILD)/r15/checks_drop_ihp_r13/report.json
checks-drop-fault:
	$(call r15_need,$(CHECKS_DROP_FAULT_REPORT))
	rm -rf $(CHECKS_DROP_FAULT)
	mkdir -p $(CHECKS_DROP_FAULT)
	$(PYTHON) r15/checks/bad_copy.py --kit ihp --fault report-drop-set --value 2.5 \
	  --input $(CHECKS_DROP_FAULT_REPORT) --output $(CHECKS_DROP_FAULT)/report.json
	$(MAKE) -f $(R15_TOP_MAKEFILE) r13-drop-ihp R13_DROP_REPORT_ihp=$(CHECKS_DROP_FAULT)/report.json \
	  > $(CHECKS_DROP_FAULT)/make.log 2>&1; \
	status=$$?; grep "drop_per_rail\|r13-drop-ihp:" $(CHECKS_DROP_FAULT)/make.log; \
	if [ $$status -ne 0 ] && grep -q "^drop_per_rail: FAIL" $(CHECKS_DROP_FAULT)/make.log; then \
	  echo "checks-drop-fault: rails at 2.5% on IHP: failed as it should (drop_per_rail: FAIL)"; \
	else echo "checks-drop-fault: rails at 2.5% on IHP: NOT SEEN (make exit $$status)"; exit 1; fi
