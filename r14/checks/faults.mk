# release 1.4: each own check of r14/checks.mk (and the comparison of the hand-off views,
# r14/signoff.mk) seen to fail on a bad input. Included by r14/checks.mk.
#   make r14-check-faults    every demonstration below, each to its end; the target fails
#                            if any check passed its bad input or could not judge it.
#                            R14_FAULT_LIST names some of them alone (CI: the spare, REV,
#                            chain and equivalence faults on the placed level)
# Each bad input is a copy of the checked layout's own file (STAGE, R14_CHECK_ROOT as for
# the checks) with one fault written into it by r14/checks/bad_copy.py, in
# build/r14/checks_faults_<stage>/; the check then runs on the copy in place of the
# file, and must fail as a check fails (exit 1 of its script, or the FAIL line of a
# simulation or proof), not as a run that cannot judge (exit 2). summary.txt lists each.
# The demonstration of the island gate's faults runs where the plan lists the gate.

R14_FAULTS = $(BUILD)/r14/checks_faults_$(R14_CHECK_TAG)
R14_BAD_COPY = $(PYTHON) r14/checks/bad_copy.py
# the plan lists the island gate
R14_CHECK_GATED = $(shell grep -l '^cell clockgate ' $(R14_CHECK_PLAN) 2>/dev/null)

# one line of the summary: fault, check, what was seen (the caller tests the status)
r14_fault_line = echo "$(1): $(2)" | tee -a $(R14_FAULTS)/summary.txt

R14_FAULT_TARGETS = r14-fault-spare r14-fault-rev r14-fault-chains r14-fault-flush r14-fault-reset \
	r14-fault-loops r14-fault-pass-through r14-fault-drop r14-fault-equivalence r14-fault-gatesim \
	r14-fault-pins r14-fault-compare-views
R14_FAULT_LIST ?= $(R14_FAULT_TARGETS)
.PHONY: r14-check-faults $(R14_FAULT_TARGETS)

r14-check-faults:
	rm -rf $(R14_FAULTS)
	mkdir -p $(R14_FAULTS)
	status=0; \
	$(MAKE) -f $(R14_TOP_MAKEFILE) -k $(R14_FAULT_LIST) || status=1; \
	echo "r14-check-faults: summary $(R14_FAULTS)/summary.txt"; \
	cat $(R14_FAULTS)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "r14-check-faults: FAIL, a check passed or could not judge its bad input"; fi; \
	exit $$status

# runs a command that must exit 1: $(1) the fault's name, $(2) the command, $(3) its log
r14_must_fail = $(2) > $(3) 2>&1; status=$$?; tail -n 4 $(3); \
	if [ $$status -eq 1 ]; then $(call r14_fault_line,$(1),failed as it should (exit 1)); \
	else $(call r14_fault_line,$(1),NOT SEEN (exit $$status$(comma) 1 expected)); exit 1; fi

# the spare check on a DEF with spare_c0r0_flop0's clock pin off its net; on a gated
# plan, also with spare_c0r0_clockgate0's GATE on its pair's tie-high
r14-fault-spare:
	mkdir -p $(R14_FAULTS)/spare
	ODB=$(R14_CHECK_LAYOUT)/dsp_core.odb OUT=$(R14_FAULTS)/spare/dont_touch.txt PATTERN='spare_*' \
	$(LAYOUT_RUN) r13/checks/dont_touch_dump.tcl > $(R14_FAULTS)/spare/dont_touch.log 2>&1
	$(R14_BAD_COPY) --fault def-flop-clock-open --input $(R14_CHECK_DEF) --output $(R14_FAULTS)/spare/clock_open.def
	$(call r14_must_fail,spare check / def-flop-clock-open,$(PYTHON) r14/checks/spare_cells.py --kit ihp \
	  --plan $(R14_CHECK_PLAN) --record $(R14_CHECK_SPARES) --def $(R14_FAULTS)/spare/clock_open.def \
	  --dont-touch $(R14_FAULTS)/spare/dont_touch.txt $(R14_CHECK_LEF_ARGS),$(R14_FAULTS)/spare/clock_open.log)
	$(if $(R14_CHECK_GATED),$(R14_BAD_COPY) --fault def-gate-enable-high --input $(R14_CHECK_DEF) \
	  --output $(R14_FAULTS)/spare/gate_high.def)
	$(if $(R14_CHECK_GATED),$(call r14_must_fail,spare check / def-gate-enable-high,$(PYTHON) r14/checks/spare_cells.py \
	  --kit ihp --plan $(R14_CHECK_PLAN) --record $(R14_CHECK_SPARES) --def $(R14_FAULTS)/spare/gate_high.def \
	  --dont-touch $(R14_FAULTS)/spare/dont_touch.txt $(R14_CHECK_LEF_ARGS),$(R14_FAULTS)/spare/gate_high.log))

# the REV check on a netlist whose REV bit 0 takes the other tie of its pair
r14-fault-rev:
	mkdir -p $(R14_FAULTS)/rev
	$(R14_BAD_COPY) --fault netlist-rev-bit0 --input $(R14_CHECK_NETLIST) --output $(R14_FAULTS)/rev/dsp_core.v
	$(call r14_must_fail,REV check / netlist-rev-bit0,$(PYTHON) checks/rev_ties.py --kit ihp \
	  --netlist $(R14_FAULTS)/rev/dsp_core.v --def $(R14_CHECK_DEF) $(R14_CHECK_LEF_ARGS) --expect $(R14_REV_VALUE) \
	  --bound $(R13_REV_BOUND_ihp) --bound-to $(R13_REV_BOUND_TO),$(R14_FAULTS)/rev/rev_ties.log)

# the chain checks on a chain report without its first spare flop
r14-fault-chains:
	mkdir -p $(R14_FAULTS)/chains
	$(R14_BAD_COPY) --fault report-drop-spare-flop --input $(R14_CHECK_CHAINS) --output $(R14_FAULTS)/chains/scan_chains.txt
	$(call r14_must_fail,scan chains / report-drop-spare-flop,$(PYTHON) checks/scan_chains.py $(R14_CHECK_NETLIST) \
	  --kit ihp --rtl $(R14_CHECK_RTL) --report $(R14_FAULTS)/chains/scan_chains.txt,$(R14_FAULTS)/chains/scan_chains.log)
	$(call r14_must_fail,spare flops in the chains / report-drop-spare-flop,$(PYTHON) r14/checks/spare_registers.py \
	  --kit ihp --netlist $(R14_CHECK_NETLIST) --spares $(R14_CHECK_SPARES) --chains $(R14_FAULTS)/chains/scan_chains.txt,$(R14_FAULTS)/chains/spare_registers.log)

# the scan flush on a netlist whose island c0r0 does not shift: its gate's SCE on 0 where
# the plan has the gate (the chains then shift through no closed gate), else its first
# spare flop's clock on 0. The flush's own verdict line must say FAIL
R14_FLUSH_FAULT = $(if $(R14_CHECK_GATED),netlist-gate-sce-low,netlist-flop-clock-low)
r14-fault-flush:
	mkdir -p $(R14_FAULTS)/flush
	$(R14_BAD_COPY) --fault $(R14_FLUSH_FAULT) --input $(R14_CHECK_NETLIST) --output $(R14_FAULTS)/flush/dsp_core.v
	$(MAKE) -f $(R14_TOP_MAKEFILE) scan-flush KIT=ihp FLUSH_NETLIST=$(R14_FAULTS)/flush/dsp_core.v \
	  FLUSH_REPORT=$(R14_CHECK_CHAINS) FLUSH_DIR=$(R14_FAULTS)/flush > $(R14_FAULTS)/flush/make.log 2>&1; \
	status=$$?; grep "scan_flush: FAIL\|mismatched [1-9]" $(R14_FAULTS)/flush/make.log | head -4; \
	if [ $$status -ne 0 ] && grep -q "^scan_flush: FAIL" $(R14_FAULTS)/flush/flush.log; then \
	  $(call r14_fault_line,scan flush / $(R14_FLUSH_FAULT),failed as it should (scan_flush: FAIL)); \
	else $(call r14_fault_line,scan flush / $(R14_FLUSH_FAULT),NOT SEEN (make exit $$status)); exit 1; fi

# the four-state reset run on a netlist whose cfg_ack register holds its own value
r14-fault-reset:
	mkdir -p $(R14_FAULTS)/reset
	$(R14_BAD_COPY) --fault netlist-hold-cfg-ack --input $(R14_CHECK_NETLIST) --output $(R14_FAULTS)/reset/dsp_core.v
	$(MAKE) -f $(R14_TOP_MAKEFILE) reset-x KIT=ihp RESET_NETLIST=$(R14_FAULTS)/reset/dsp_core.v \
	  RESET_DIR=$(R14_FAULTS)/reset FUNC_CLK_NS_ihp=$(R14_CLK_NS) > $(R14_FAULTS)/reset/make.log 2>&1; \
	status=$$?; grep "reset_x:" $(R14_FAULTS)/reset/reset_x.log | tail -n 3; \
	if [ $$status -ne 0 ] && grep -q "reset_x: FAIL" $(R14_FAULTS)/reset/reset_x.log; then \
	  $(call r14_fault_line,four-state reset / netlist-hold-cfg-ack,failed as it should (reset_x: FAIL)); \
	else $(call r14_fault_line,four-state reset / netlist-hold-cfg-ack,NOT SEEN (make exit $$status)); exit 1; fi

# the loop check with clk's period made 1 ns in the constraints
r14-fault-loops: $(R14_CHECK_SDC)
	mkdir -p $(R14_FAULTS)/loops
	$(R14_BAD_COPY) --fault sdc-fast-clock --input $(R14_CHECK_SDC) --output $(R14_FAULTS)/loops/flow.sdc
	$(call r14_must_fail,loops / sdc-fast-clock,$(PYTHON) checks/loop_corners.py --kit ihp --def $(R14_CHECK_DEF) \
	  --sdc $(R14_FAULTS)/loops/flow.sdc $(if $(R14_LOOP_SPEF),--spef $(R14_LOOP_SPEF) --propagated) \
	  --work $(R14_FAULTS)/loops --threads $(R14_CHECK_THREADS),$(R14_FAULTS)/loops/loops.log)

# the pass-through check on a netlist whose bit 5 skips its first register: the bench's
# workload run on it fails (the bench stops at the first cycle that differs, before its
# count line), and the structure fails
r14-fault-pass-through: r13-function-models
	mkdir -p $(R14_FAULTS)/pass
	$(R14_BAD_COPY) --fault netlist-pass-bypass --input $(R14_CHECK_NETLIST) --output $(R14_FAULTS)/pass/dsp_core.v
	$(call r14_must_fail,pass-through bench run / netlist-pass-bypass,$(PYTHON) r14/checks/gate_bench.py \
	  --design $(R14_CHECK_DESIGN) --netlist $(R14_FAULTS)/pass/dsp_core.v --models $(R13_MODELS)/ihp \
	  --out $(R14_FAULTS)/pass --tests-only --test workload --threads $(R14_CHECK_THREADS),$(R14_FAULTS)/pass/gate_bench.log)
	$(call r14_must_fail,pass-through structure / netlist-pass-bypass,$(PYTHON) r14/checks/pass_through.py --kit ihp \
	  --netlist $(R14_FAULTS)/pass/dsp_core.v $(R14_CHECK_LEF_ARGS),$(R14_FAULTS)/pass/pass_through.log)

# the drop check on a copy of the sign-off report with each rail's drop at 0.668 %, over
# the share and under the limit (the share's bound alone must fail)
r14-fault-drop:
	mkdir -p $(R14_FAULTS)/drop
	$(R14_BAD_COPY) --fault report-drop-over-share --input $(R14_SIGNOFF_REPORT) --output $(R14_FAULTS)/drop/report.json
	$(call r14_must_fail,drop against the share / report-drop-over-share,$(PYTHON) checks/drop_per_rail.py \
	  $(R14_FAULTS)/drop/report.json --bound VDD=$(R14_DROP_SHARE) --bound VSS=$(R14_DROP_SHARE),$(R14_FAULTS)/drop/share.log)

# the equivalence step on a netlist with one NAND made a NOR
r14-fault-equivalence:
	mkdir -p $(R14_FAULTS)/eqcheck
	$(R14_BAD_COPY) --fault netlist-swap-gate --input $(R14_CHECK_NETLIST) --output $(R14_FAULTS)/eqcheck/dsp_core.v
	$(MAKE) -f $(R14_TOP_MAKEFILE) equivalence-place KIT=ihp DESIGN_JSON=$(R14_CHECK_DESIGN) SYNTH_DIR=$(R14_EQ_SYNTH_DIR) \
	  EQ_PLACE_NETLIST=$(R14_FAULTS)/eqcheck/dsp_core.v EQ_PLACE_DIR=$(R14_FAULTS)/eqcheck/run \
	  CHECK_THREADS=$(R14_CHECK_THREADS) > $(R14_FAULTS)/eqcheck/make.log 2>&1; \
	status=$$?; grep "Verdict\|equivalence-place: exit" $(R14_FAULTS)/eqcheck/make.log | cut -c1-200; \
	if [ $$status -ne 0 ] && grep -q "^equivalence-place: exit 1$$" $(R14_FAULTS)/eqcheck/make.log; then \
	  $(call r14_fault_line,equivalence / netlist-swap-gate,failed as it should (eqcheck exit 1$(comma) not equivalent)); \
	else $(call r14_fault_line,equivalence / netlist-swap-gate,NOT SEEN (make exit $$status)); exit 1; fi

# the level's bench on the netlist whose REV bit 0 flipped: the REV case must fail
r14-fault-gatesim: r13-function-models
	mkdir -p $(R14_FAULTS)/gatesim
	$(R14_BAD_COPY) --fault netlist-rev-bit0 --input $(R14_CHECK_NETLIST) --output $(R14_FAULTS)/gatesim/dsp_core.v
	$(call r14_must_fail,gate simulation / netlist-rev-bit0,$(PYTHON) r14/checks/gate_bench.py --design $(R14_CHECK_DESIGN) \
	  --netlist $(R14_FAULTS)/gatesim/dsp_core.v --models $(R13_MODELS)/ihp --out $(R14_FAULTS)/gatesim \
	  --tests-only --test rev --threads $(R14_CHECK_THREADS),$(R14_FAULTS)/gatesim/gate_bench.log)

# the pin check on a DEF with bits 0 and 1 of pt_in_data swapped
r14-fault-pins:
	mkdir -p $(R14_FAULTS)/pins
	$(R14_BAD_COPY) --fault def-pin-swap --input $(R14_CHECK_DEF) --output $(R14_FAULTS)/pins/dsp_core.def
	$(call r14_must_fail,pins and pin order / def-pin-swap,$(PYTHON) r14/checks/pins_equal.py \
	  --old $(R14_RELEASE10_DEF) --new $(R14_FAULTS)/pins/dsp_core.def,$(R14_FAULTS)/pins/pins_equal.log)

# the views' comparison with a hand-off folder whose LEF has those two pins swapped (the
# level's other views linked); runs where the level's hand-off views exist
r14-fault-compare-views:
	mkdir -p $(R14_FAULTS)/views/handoff
	for view in $(R14_HANDOFF_BUILD)/ihp_lp/handoff/dsp_core_*.lib; do \
	  ln -sf $(CURDIR)/$$view $(R14_FAULTS)/views/handoff/; done
	$(R14_BAD_COPY) --fault lef-pin-swap --input $(R14_HANDOFF_BUILD)/ihp_lp/handoff/dsp_core.lef \
	  --output $(R14_FAULTS)/views/handoff/dsp_core.lef
	$(call r14_must_fail,view comparison / lef-pin-swap,$(PYTHON) checks/compare_views.py --kit ihp_lp \
	  --old $(BUILD)/ihp/handoff --new $(R14_FAULTS)/views/handoff --corners slow fast \
	  --report $(R14_FAULTS)/views/compare_views.txt,$(R14_FAULTS)/views/compare_views.log)
