# release 1.4: the function of the low-power IHP base dsp_core_ihp_lp (Architecture
# plan, section 10). The released RTL, bench and model are left as they are: release
# 1.3's change's patch chain (release 1.1's patches, the base's, then the change's: XERR
# and REV 0x11), then release 1.4's RTL (REV 0x20 and the power measures, r14/rtl.patch)
# and its one bench change (REV 0x20 in the model, the bench's case release and folder
# and the case generator, r14/tb.patch) are applied to a copy in build/r14/src.
#   make r14-src          the copy (its case files from the patched generator)

R14 = $(BUILD)/r14
R14_SRC = $(R14)/src
R14_PATCHES = $(R13_CHANGE_PATCHES) r14/rtl.patch r14/tb.patch

.PHONY: r14-src

# the same rules as release 1.3's copies (r13/function.mk)
$(eval $(call r13_src_rules,$(R14_SRC),$(R14_PATCHES)))

r14-src: $(R14_SRC)/stamp

# ---------------------------------------------------------------------------------------
# release 1.4's function checks in RTL simulation (poppy, four-state, the IHP kit's cell
# models for the clock gates and tie cells that the RTL instantiates; release 1.4 is an
# IHP level only). Each run is judged as sign-off's bench check judges it: exit 0, last
# line BENCH PASS, no BENCH FAIL (r13/function/run_bench.py). The runs and clocks are
# those of designs/dsp_core_ihp_r13.json, with the RTL and the bench of build/r14/src
# (--rtl-from, --bench-from), so that these checks need no design file of the new level.
#   make r14-bench          the twelve runs of the design and the REV case on release
#                           1.4's RTL; then release 1.4's bench on release 1.3's change's
#                           RTL (REV 0x11 in every ID word), which must fail
#   make r14-rev-releases   REV on each release's RTL with release 1.4's REV case: 0x00 in
#                           releases 1.0, 1.1 and 1.2, 0x10 in the 1.3 base, 0x11 in the
#                           1.3 change, 0x20 in release 1.4; and a wrong REV stated for
#                           release 1.4 and for the 1.3 change, which must fail
#   make r14-mutants        one-line mutants of every changed RTL line of r14/rtl.patch
#                           (r14/function/mutants.txt), each killed or listed
#   make r14-model-tests    the locked model tests, release 1.3's XERR model tests and
#                           release 1.4's REV tests on the patched model; release 1.4's
#                           REV tests on the 1.3 change's model, which must fail
#   make r14-function       all of the above (about 4 minutes at 4 threads with the copy
#                           up to date; the copy's case files take 25 s more)
# Logs: build/r14/function_bench, function_rev, function_mutants (mutants.txt: the table).

R14_FUNCTION_THREADS ?= 4
R14_RUN_BENCH = $(PYTHON) r13/function/run_bench.py --threads $(R14_FUNCTION_THREADS)
# the design whose runs and clocks the checks take, and the IHP kit's cell models
R14_DESIGN = designs/dsp_core_ihp_r13.json
R14_MODELS = $(R13_MODELS)/ihp
R14_OWN = --design $(R14_DESIGN) --models $(R14_MODELS) --rtl-from $(R14_SRC) --bench-from $(R14_SRC)

.PHONY: r14-function r14-bench r14-rev-releases r14-mutants r14-model-tests

r14-bench: r14-src r13-function-models r13-change-src
	rm -rf $(R14)/function_bench
	$(R14_RUN_BENCH) $(R14_OWN) --design-runs --test rev --out $(R14)/function_bench/ihp
	@echo "release 1.4's bench on release 1.3's change's RTL (REV 0x11): the runs must fail"
	$(R14_RUN_BENCH) --design $(R14_DESIGN) --models $(R14_MODELS) --rtl-from $(R13_CHANGE_SRC) \
	  --bench-from $(R14_SRC) --test rev --test register_port --expect fail --out $(R14)/function_bench/ihp_r13_change_rtl

# REV by release, with release 1.4's bench and its REV case (build/r14/src/tests/cases/
# rev.txt, whose records the bench checks against +rev when it is given): release 1.0
# (rtl/), release 1.1 (the ECO's copy build/eco1/src), release 1.2 (the speed grade,
# release 1.1's copy on ASAP7 only, so with the ASAP7 models), the 1.3 base and change,
# and release 1.4 (with and without +rev). Then a wrong REV stated: those runs must fail.
# The design files of releases 1.0 and 1.2 name release 1.7's mended copies: their released
# RTL is given by --rtl-from
R14_REV = $(R14)/function_rev
R14_REV_BENCH = --bench-from $(R14_SRC) --test rev

# release 1.1's copy (build/eco1/src) is made first, so that a clean checkout runs this
# target alone (a fresh clone's rehearsal of release 1.4 stopped here without it)
r14-rev-releases: r14-src r13-src r13-change-src r13-function-models eco1-src
	rm -rf $(R14_REV)
	$(R14_RUN_BENCH) --design designs/dsp_core_ihp.json --rtl-from . --models $(R14_MODELS) $(R14_REV_BENCH) \
	  --plusargs +rev=00 --out $(R14_REV)/release10_ihp
	$(R14_RUN_BENCH) --design designs/dsp_core_ihp_eco1.json --models $(R14_MODELS) $(R14_REV_BENCH) \
	  --plusargs +rev=00 --out $(R14_REV)/release11_ihp
	$(R14_RUN_BENCH) --design designs/dsp_core_asap7_fast.json --rtl-from $(ECO1_SRC) --models $(R13_MODELS)/asap7 $(R14_REV_BENCH) \
	  --plusargs +rev=00 --out $(R14_REV)/release12_asap7
	$(R14_RUN_BENCH) --design designs/dsp_core_ihp_r13.json --models $(R14_MODELS) $(R14_REV_BENCH) \
	  --plusargs +rev=10 --out $(R14_REV)/release13_base_ihp
	$(R14_RUN_BENCH) --design designs/dsp_core_ihp_r13m.json --models $(R14_MODELS) $(R14_REV_BENCH) \
	  --plusargs +rev=11 --out $(R14_REV)/release13_change_ihp
	$(R14_RUN_BENCH) $(R14_OWN) --test rev --out $(R14_REV)/release14_ihp
	$(R14_RUN_BENCH) $(R14_OWN) --test rev --plusargs +rev=20 --out $(R14_REV)/release14_ihp_stated
	$(R14_RUN_BENCH) $(R14_OWN) --test rev --plusargs +rev=11 --expect fail --out $(R14_REV)/wrong_release14_ihp
	$(R14_RUN_BENCH) --design designs/dsp_core_ihp_r13m.json --models $(R14_MODELS) $(R14_REV_BENCH) \
	  --plusargs +rev=20 --expect fail --out $(R14_REV)/wrong_release13_change_ihp
	cat $(R14_REV)/*/summary.txt

# one-line mutants of release 1.4's RTL changes, four side by side, each on one thread
r14-mutants: r14-src r13-function-models
	$(PYTHON) r14/function/mutants.py --list r14/function/mutants.txt --src $(R14_SRC) \
	  --design $(R14_DESIGN) --models $(R14_MODELS) --jobs $(R14_FUNCTION_THREADS) \
	  --out $(R14)/function_mutants

# the locked model tests on the patched model; release 1.3's change's model tests but its
# REV value (test_rev_of_the_change: 0x11) and the base's range test of id_value (the base's
# other tests describe the base: REV 0x10 and no XERR); release 1.4's REV tests. Then
# release 1.4's REV tests on the 1.3 change's model, which must fail (pytest exits 1)
R14_PYTEST = PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=r13/function $(PYTHON) -m pytest -q -p no:cacheprovider
r14-model-tests: r14-src r13-change-src
	cd $(R14_SRC) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model/tests
	R13_MODEL=$(R14_SRC)/model $(R14_PYTEST) r14/function/test_model_r14.py \
	  r13/function/test_model_change.py --deselect r13/function/test_model_change.py::test_rev_of_the_change \
	  r13/function/test_model_base.py::test_id_word_refuses_values_out_of_range
	@echo "release 1.4's REV tests on release 1.3's change's model: they must fail"
	R13_MODEL=$(R13_CHANGE_SRC)/model $(R14_PYTEST) r14/function/test_model_r14.py; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "expected pytest exit 1 (tests failed), got $$status"; exit 1; fi

# each part runs to its end, and the target fails if one did
r14-function:
	$(MAKE) -k r14-model-tests r14-bench r14-rev-releases r14-mutants

# ---------------------------------------------------------------------------------------
# equivalence of each changed unit of release 1.4 with release 1.3's change (REV aside),
# sequential, outputs compared in every cycle from a start of zeros, scan_en 0, clock gates
# as load enables (r14/function/unit_equiv.py: Yosys miter, ABC dprove). Each unit's verdict
# is PASS, FAIL or UNDECIDED (build/r14/function_equiv/UNIT/verdict.txt); the target fails
# unless every unit is PASS.
#   dsp_regfile, dsp_load_return, dsp_lsu (with its load return), dsp_inbuf, dsp_control,
#   dsp_cfg_core (REV cut): outputs in every cycle
#   dsp_mac: outputs in every cycle, W2's address and data while w2_en is high (the
#   register file reads them only then: wr_en[2] is w2_en without a freeze)
#   dsp_cluster: ABC gives no answer on it (the operand registers of an unused slot hold,
#   and no SAT solver shows two copies of the multipliers equal for equal operands in
#   time), so r14/function/cluster_equiv.py proves it by induction with stated
#   invariants, the ALU, shifter and multiplier cores taken as the same uninterpreted
#   functions in both copies (yosys-smtbmc, Yices; R14_CLUSTER_BUDGET s for each of the
#   base case and the induction step)
# Then the checks refused once: a mutant of the register file that loads 0 for W3
# (f1_w3_select_zero) must FAIL, and a cluster whose R5 operand loads at frozen edges
# (c_enable_one) must not pass.
#   make r14-unit-equiv     about 8 minutes (the cluster's induction step takes 5)
#   make r14-diffsim        random differential simulation of dsp_core, release 1.3's change
#                           against release 1.4, every output at every edge, four seeds of
#                           200,000 cycles (no proof: it stands beside the cluster's
#                           equivalence), then a mutant (c_enable_one) that must differ
R14_EQUIV_BUDGET ?= 120
R14_CLUSTER_BUDGET ?= 900
R14_EQUIV_FRAMES ?= 30
R14_EQUIV = $(R14)/function_equiv
R14_EQUIV_UNITS = dsp_regfile dsp_load_return dsp_lsu dsp_inbuf dsp_control dsp_cfg_core
R14_UNIT_EQUIV = $(PYTHON) r14/function/unit_equiv.py --gold $(R13_CHANGE_SRC)/rtl --gate $(R14_SRC)/rtl \
	--budget $(R14_EQUIV_BUDGET) --bmc-frames $(R14_EQUIV_FRAMES)

.PHONY: r14-unit-equiv $(addprefix r14-equiv-,$(R14_EQUIV_UNITS) dsp_mac dsp_cluster) r14-equiv-refused \
	r14-diffsim

r14-unit-equiv:
	rm -rf $(R14_EQUIV) $(R14)/function_equiv_refused
	$(MAKE) -k $(addprefix r14-equiv-,$(R14_EQUIV_UNITS) dsp_mac dsp_cluster) r14-equiv-refused; \
	  status=$$?; cat $(R14_EQUIV)/*/verdict.txt; exit $$status

$(addprefix r14-equiv-,$(R14_EQUIV_UNITS)): r14-equiv-%: r14-src r13-change-src
	$(R14_UNIT_EQUIV) --unit $* --out $(R14_EQUIV)/$*

r14-equiv-dsp_mac: r14-src r13-change-src
	$(R14_UNIT_EQUIV) --unit dsp_mac --qualify w2_addr=w2_en --qualify w2_data=w2_en --out $(R14_EQUIV)/dsp_mac

r14-equiv-dsp_cluster: r14-src r13-change-src
	$(PYTHON) r14/function/cluster_equiv.py --gold $(R13_CHANGE_SRC)/rtl --gate $(R14_SRC)/rtl \
	  --budget $(R14_CLUSTER_BUDGET) --out $(R14_EQUIV)/dsp_cluster

r14-equiv-refused: r14-src r13-change-src
	$(PYTHON) r14/function/mutants.py --list r14/function/mutants.txt --src $(R14_SRC) --design $(R14_DESIGN) \
	  --models $(R14_MODELS) --out $(R14)/function_equiv_refused --copy f1_w3_select_zero $(R14)/function_equiv_refused/mutant
	$(PYTHON) r14/function/unit_equiv.py --gold $(R13_CHANGE_SRC)/rtl --gate $(R14)/function_equiv_refused/mutant/rtl \
	  --unit dsp_regfile --expect FAIL --budget 60 --out $(R14)/function_equiv_refused/dsp_regfile
	$(PYTHON) r14/function/mutants.py --list r14/function/mutants.txt --src $(R14_SRC) --design $(R14_DESIGN) \
	  --models $(R14_MODELS) --out $(R14)/function_equiv_refused --copy c_enable_one $(R14)/function_equiv_refused/cluster_mutant
	$(PYTHON) r14/function/cluster_equiv.py --gold $(R13_CHANGE_SRC)/rtl --gate $(R14)/function_equiv_refused/cluster_mutant/rtl \
	  --expect UNDECIDED --budget $(R14_CLUSTER_BUDGET) --out $(R14)/function_equiv_refused/dsp_cluster

R14_DIFFSIM = $(PYTHON) r14/function/diff_sim.py --models $(R14_MODELS) --gold $(R13_CHANGE_SRC)/rtl \
	--threads $(R14_FUNCTION_THREADS)
r14-diffsim: r14-src r13-change-src r13-function-models
	$(R14_DIFFSIM) --gate $(R14_SRC)/rtl --cycles 200000 --seed 1 --seed 2 --seed 3 --seed 4 --out $(R14)/function_diffsim
	$(PYTHON) r14/function/mutants.py --list r14/function/mutants.txt --src $(R14_SRC) --design $(R14_DESIGN) \
	  --models $(R14_MODELS) --out $(R14)/function_diffsim_refused --copy c_enable_one $(R14)/function_diffsim_refused/mutant
	$(R14_DIFFSIM) --gate $(R14)/function_diffsim_refused/mutant/rtl --cycles 50000 --seed 1 --expect fail \
	  --out $(R14)/function_diffsim_refused/run

# the proofs of the listed survivors of dsp_cluster ("check cluster" in the mutant list):
# each mutant against release 1.4's RTL by r14/function/cluster_equiv.py (about 5 minutes
# each, four side by side: about 25 minutes), after its bench runs; not in r14-function
# (CI time), where the same survivors get the differential simulation
.PHONY: r14-mutant-proofs
r14-mutant-proofs: r14-src r13-function-models
	$(PYTHON) r14/function/mutants.py --list r14/function/mutants.txt --src $(R14_SRC) \
	  --design $(R14_DESIGN) --models $(R14_MODELS) --jobs $(R14_FUNCTION_THREADS) \
	  --only-check cluster --cluster-proofs --out $(R14)/function_mutant_proofs

# ---------------------------------------------------------------------------------------
# the figures that release 1.4's RTL changes cite, and their forecast (no check: records)
#   make r14-power-lines    the power report lines that r14/rtl.patch names (run
#                           release-1.3's sign-off of dsp_core_ihp_r13), from its
#                           power/instances.tsv and activity/activity.tcl
#   make r14-forecast       flops stopped per busy cycle and the fit's saving of each
#                           measure, from RTL simulation of the workload run on release
#                           1.3's change and release 1.4 (r14/function/forecast.py)
#                           (measure d, dropped from the level, is forecast only on an
#                           RTL that has its enables; its forecast on the RTL that
#                           still held it is in the run record)
# the release 1.3 base's sign-off folder (make r13-signoff; run release-1.3's was read)
R14_RELEASE13_SIGNOFF ?= $(BUILD)/signoff/dsp_core_ihp_r13
.PHONY: r14-power-lines r14-forecast

r14-power-lines:
	mkdir -p $(R14)/function_forecast
	$(PYTHON) r14/function/power_lines.py --instances $(R14_RELEASE13_SIGNOFF)/power/instances.tsv \
	  --activity $(R14_RELEASE13_SIGNOFF)/activity/activity.tcl --out $(R14)/function_forecast/power_lines.txt \
	  --group "a=u_cl0.ex1_mac_dst[*]|u_cl1.ex1_mac_dst[*]" \
	  --group "a_mac0=u_cl0.u_mac.ex2_dst[*]|u_cl0.u_mac.ex3_dst[*]|u_cl0.u_mac.ex4_dst[*]|u_cl0.u_mac.ex3_acc?[*]|u_cl0.u_mac.ex4_acc?[*]" \
	  --group "a_mac1=u_cl1.u_mac.ex2_dst[*]|u_cl1.u_mac.ex3_dst[*]|u_cl1.u_mac.ex4_dst[*]|u_cl1.u_mac.ex3_acc?[*]|u_cl1.u_mac.ex4_acc?[*]" \
	  --group "b0=u_cl0.ex3_shf_acc_data[*]" --group "b1=u_cl1.ex3_shf_acc_data[*]" \
	  --group "b_idx=u_cl0.ex3_shf_acc_idx[*]|u_cl1.ex3_shf_acc_idx[*]" \
	  --group "c0=u_cl0.ex1_operand[16?]|u_cl0.ex1_operand[17?]|u_cl0.ex1_operand[18?]|u_cl0.ex1_operand[19?]" \
	  --group "c1=u_cl1.ex1_operand[16?]|u_cl1.ex1_operand[17?]|u_cl1.ex1_operand[18?]|u_cl1.ex1_operand[19?]" \
	  --group "operands0=u_cl0.ex1_operand[*]" --group "operands1=u_cl1.ex1_operand[*]" \
	  --group "f1_0=u_cl0.u_regfile.g_entry[*].value[*]" --group "f1_1=u_cl1.u_regfile.g_entry[*].value[*]" \
	  --group "f2_0=u_cl0.u_lsu.u_return.g_entry[*].word[*]" --group "f2_1=u_cl1.u_lsu.u_return.g_entry[*].word[*]" \
	  --group "f3_base0=u_cl0.u_lsu.g_address_register[*].base_value[*]" \
	  --group "f3_length0=u_cl0.u_lsu.g_address_register[*].length_value[*]" \
	  --group "f3_base1=u_cl1.u_lsu.g_address_register[*].base_value[*]" \
	  --group "f3_length1=u_cl1.u_lsu.g_address_register[*].length_value[*]" \
	  --group "f4_0=u_cl0.u_mac.g_addend[*].addend[*]" --group "f4_1=u_cl1.u_mac.g_addend[*].addend[*]" \
	  --group "f5_0=u_buf0.tail[*]" --group "f5_1=u_buf1.tail[*]" \
	  --group "f6_0=u_control.xrd_q0[*]" --group "f6_1=u_control.xrd_q1[*]"

r14-forecast: r14-src r13-change-src r13-function-models
	$(PYTHON) r14/function/forecast.py --design $(R14_DESIGN) --models $(R14_MODELS) --gold $(R13_CHANGE_SRC) \
	  --gate $(R14_SRC) --threads $(R14_FUNCTION_THREADS) --out $(R14)/function_forecast
