# release 1.5: the function of the low-power ASAP7 base dsp_core_asap7_lp (issue 25,
# section 2; Architecture plan, section 11). The level takes release 1.4's RTL as it is
# (build/r14/src/rtl, make r14-src, REV 0x20) with the ASAP7 wrappers (rtl/asap7/:
# dsp_clock_gate.sv on ICGx1_ASAP7_75t_L, dsp_rev_bit.sv on TIEHIx1/TIELOx1), and release
# 1.4's bench, model and case files as build/r14/src holds them (release 1.1's, 1.3's and
# 1.4's patches on the locked bench). Release 1.5 adds no RTL, so no copy of its own is
# made: the checks below run on build/r14/src with the ASAP7 kit's cell models.
#
# Each bench run is judged as sign-off's bench check judges it: exit 0, last line BENCH
# PASS, no BENCH FAIL (r13/function/run_bench.py, poppy, four-state). Each check is also
# run once on a bad input, which it must refuse.
#   make r15-bench          the twelve runs of designs/dsp_core_asap7_lp.json and the REV
#                           case on the level's RTL; then release 1.4's bench on release
#                           1.3's change's RTL with its ASAP7 wrappers (REV 0x11), which
#                           must fail
#   make r15-rev-releases   REV with release 1.4's REV case on each release's RTL with the
#                           ASAP7 wrappers: 0x00 in releases 1.0, 1.1 and 1.2 (the speed
#                           grade dsp_core_asap7_fast), 0x10 in the 1.3 base, 0x11 in the
#                           1.3 change, 0x20 in release 1.4 (the level); then a wrong REV
#                           stated for the level and for the 1.3 change, which must fail
#   make r15-kit-proofs     whether release 1.4's proofs stand for the ASAP7 wrappers:
#                           the ASAP7 clock-gate wrapper against the load-enable model
#                           that the proofs take (and the IHP one; a wrapper whose test
#                           pin is tied high must fail), and which proved units' formal
#                           models hold a kit's module or cell (none of the units of the
#                           survivors' proofs; dsp_cfg_core, which holds the REV ties,
#                           must be found to)
#   make r15-diffsim        random differential simulation of the whole core on the ASAP7
#                           wrappers and cell models, release 1.3's change against release
#                           1.4 (REV aside), four seeds of 200,000 cycles; then a mutant
#                           (c_enable_one) that must differ. No proof
#   make r15-mutants        the one-line mutants of release 1.4's changed lines
#                           (r15/function/mutants.txt, drawn as r14/function/mutants.txt)
#                           on the ASAP7 wrappers, each killed or listed with its reason;
#                           then a broken RTL copy and a list that draws another mutant,
#                           which the driver must refuse
#   make r15-model-tests    the model is release 1.4's (build/r14/src/model): this runs
#                           make r14-model-tests unchanged, its output kept
#   make r15-function       the above but r15-mutant-proofs, then the summary
#                           (r15/function/report.py); exits 1 if any part failed or left
#                           no result (about 3 minutes)
#   make r15-mutant-proofs  the cluster's proof by induction of each surviving mutant of
#                           dsp_cluster, after its ASAP7 bench runs (about 9 minutes at
#                           4 threads, and 1 more for its bad input, a proof that cannot
#                           run, which must fail the run; not in r15-function, as
#                           r14-mutant-proofs is not in r14-function)
#   make r15-function-signoff  sign-off's own function checks on the level's RTL (lock,
#                           design, bench, coverage, mutants; -j 4)
#   make r15-function-excerpt  runs/excerpts/r15_function.txt from the logs
# Logs: build/r15/function_bench, function_rev, function_kits, function_diffsim,
# function_mutants (mutants.txt: the table), function_mutants_refused,
# function_model_tests, function_mutant_proofs, function_signoff.

R15_FUNCTION_THREADS ?= 4
# mutants side by side: each bench run is one simulation thread, but poppy builds on more
# (a one-thread run took 2.9 CPU seconds a second), so three keep the job near 4 threads
R15_MUTANT_JOBS ?= 3
R15_FUNCTION = $(BUILD)/r15/function
R15_FUNCTION_DESIGN = designs/dsp_core_asap7_lp.json
R15_FUNCTION_MODELS = $(R13_MODELS)/asap7
R15_RUN_BENCH = $(PYTHON) r13/function/run_bench.py --threads $(R15_FUNCTION_THREADS)
R15_EXPECT_FAIL = sh r15/function/expect_fail.sh

.PHONY: r15-function r15-bench r15-rev-releases r15-kit-proofs r15-diffsim r15-mutants \
	r15-model-tests r15-mutant-proofs r15-function-signoff r15-function-excerpt

# the design's runs (its RTL and bench files are build/r14/src's) and the REV case
r15-bench: r14-src r13-change-src r13-function-models
	rm -rf $(R15_FUNCTION)_bench
	$(R15_RUN_BENCH) --design $(R15_FUNCTION_DESIGN) --models $(R15_FUNCTION_MODELS) \
	  --design-runs --test rev --out $(R15_FUNCTION)_bench/asap7
	@echo "release 1.4's bench on release 1.3's change's RTL (REV 0x11), ASAP7 wrappers: the runs must fail"
	$(R15_RUN_BENCH) --design $(R15_FUNCTION_DESIGN) --models $(R15_FUNCTION_MODELS) --rtl-from $(R13_CHANGE_SRC) \
	  --bench-from $(R14_SRC) --test rev --test register_port --expect fail --out $(R15_FUNCTION)_bench/asap7_r13_change_rtl

# REV by release, with release 1.4's bench and its REV case (build/r14/src/tests/cases/
# rev.txt, whose records the bench checks against +rev when it is given), each release's
# RTL with its ASAP7 wrappers: release 1.0 (rtl/), 1.1 (build/eco1/src), 1.2 (the speed
# grade: release 1.1's copy at its own clock), the 1.3 base and change, release 1.4 (the
# level, with and without +rev). Then a wrong REV stated: those runs must fail. The design
# files name later copies (release 1.7's for releases 1.0 and 1.2, release 1.6's for the
# level): each release's own RTL is given by --rtl-from
R15_REV = $(R15_FUNCTION)_rev
R15_REV_BENCH = --models $(R15_FUNCTION_MODELS) --bench-from $(R14_SRC) --test rev

r15-rev-releases: r14-src r13-src r13-change-src r13-function-models eco1-src
	rm -rf $(R15_REV)
	$(R15_RUN_BENCH) --design designs/dsp_core_asap7.json --rtl-from . $(R15_REV_BENCH) \
	  --plusargs +rev=00 --out $(R15_REV)/release10_asap7
	$(R15_RUN_BENCH) --design designs/dsp_core_asap7_eco1.json $(R15_REV_BENCH) \
	  --plusargs +rev=00 --out $(R15_REV)/release11_asap7
	$(R15_RUN_BENCH) --design designs/dsp_core_asap7_fast.json --rtl-from $(ECO1_SRC) $(R15_REV_BENCH) \
	  --plusargs +rev=00 --out $(R15_REV)/release12_asap7_fast
	$(R15_RUN_BENCH) --design designs/dsp_core_asap7_r13.json $(R15_REV_BENCH) \
	  --plusargs +rev=10 --out $(R15_REV)/release13_base_asap7
	$(R15_RUN_BENCH) --design designs/dsp_core_asap7_r13m.json $(R15_REV_BENCH) \
	  --plusargs +rev=11 --out $(R15_REV)/release13_change_asap7
	$(R15_RUN_BENCH) --design $(R15_FUNCTION_DESIGN) --rtl-from $(R14_SRC) $(R15_REV_BENCH) --out $(R15_REV)/release14_asap7_lp
	$(R15_RUN_BENCH) --design $(R15_FUNCTION_DESIGN) --rtl-from $(R14_SRC) $(R15_REV_BENCH) \
	  --plusargs +rev=20 --out $(R15_REV)/release14_asap7_lp_stated
	$(R15_RUN_BENCH) --design $(R15_FUNCTION_DESIGN) --rtl-from $(R14_SRC) $(R15_REV_BENCH) \
	  --plusargs +rev=11 --expect fail --out $(R15_REV)/wrong_release14_asap7_lp
	$(R15_RUN_BENCH) --design designs/dsp_core_asap7_r13m.json $(R15_REV_BENCH) \
	  --plusargs +rev=20 --expect fail --out $(R15_REV)/wrong_release13_change_asap7
	cat $(R15_REV)/*/summary.txt

# whether release 1.4's proofs stand for the ASAP7 wrappers. Their formal model (r14/
# function/unit_equiv.py's formal_copy) reads no kit's clock-gate wrapper: each gate is a
# load enable. (1) the ASAP7 wrapper with the kit's model against that load enable, at
# the level's clock, the IHP wrapper beside it, and a bad wrapper (the ASAP7 one with
# its test pin tied high) that must fail; (2) the units that the survivors' proofs take
# as their top hold no kit module or cell, and dsp_cfg_core (the REV ties) must be
# found to hold one. Periods: the level's clk (1.01725 ns) and release 1.4's IHP clk
R15_KITS = $(R15_FUNCTION)_kits
r15-kit-proofs: r14-src r13-function-models
	rm -rf $(R15_KITS)
	$(PYTHON) r15/function/gate_cell.py --wrapper $(R14_SRC)/rtl/asap7/dsp_clock_gate.sv \
	  --models $(R15_FUNCTION_MODELS) --period-ns 1.01725 --out $(R15_KITS)/gate_cell_asap7
	$(PYTHON) r15/function/gate_cell.py --wrapper $(R14_SRC)/rtl/ihp/dsp_clock_gate.sv \
	  --models $(R13_MODELS)/ihp --period-ns 5.08626 --out $(R15_KITS)/gate_cell_ihp
	mkdir -p $(R15_KITS)/bad_wrapper
	sed 's/\.SE(test_en)/.SE(1'"'"'b1)/' $(R14_SRC)/rtl/asap7/dsp_clock_gate.sv > $(R15_KITS)/bad_wrapper/dsp_clock_gate.sv
	grep -q "SE(1'b1)" $(R15_KITS)/bad_wrapper/dsp_clock_gate.sv
	$(PYTHON) r15/function/gate_cell.py --wrapper $(R15_KITS)/bad_wrapper/dsp_clock_gate.sv \
	  --models $(R15_FUNCTION_MODELS) --period-ns 1.01725 --expect fail --out $(R15_KITS)/gate_cell_refused
	$(PYTHON) r15/function/kit_free.py --rtl $(R14_SRC)/rtl --list r15/function/mutants.txt \
	  --out $(R15_KITS)/kit_free
	$(PYTHON) r15/function/kit_free.py --rtl $(R14_SRC)/rtl --unit dsp_cfg_core --expect kit \
	  --out $(R15_KITS)/kit_free_refused

# release 1.3's change against release 1.4 on the ASAP7 wrappers (r14-diffsim ran on the
# IHP ones), then the refused mutant c_enable_one (its R5 operand loads at frozen edges)
R15_DIFFSIM = $(PYTHON) r15/function/diff_sim.py --kit asap7 --design $(R15_FUNCTION_DESIGN) \
	--models $(R15_FUNCTION_MODELS) --gold $(R13_CHANGE_SRC)/rtl --threads $(R15_FUNCTION_THREADS)
r15-diffsim: r14-src r13-change-src r13-function-models
	rm -rf $(R15_FUNCTION)_diffsim
	$(R15_DIFFSIM) --gate $(R14_SRC)/rtl --cycles 200000 --seed 1 --seed 2 --seed 3 --seed 4 \
	  --out $(R15_FUNCTION)_diffsim/release14
	$(PYTHON) r14/function/mutants.py --list r15/function/mutants.txt --src $(R14_SRC) --design $(R15_FUNCTION_DESIGN) \
	  --models $(R15_FUNCTION_MODELS) --out $(R15_FUNCTION)_diffsim/scratch --copy c_enable_one $(R15_FUNCTION)_diffsim/c_enable_one
	$(R15_DIFFSIM) --gate $(R15_FUNCTION)_diffsim/c_enable_one/rtl --cycles 50000 --seed 1 --expect fail \
	  --out $(R15_FUNCTION)_diffsim/refused

# the mutants, R15_MUTANT_JOBS side by side, each on one simulation thread. Then the
# driver on bad inputs: a broken RTL copy (the mutant f2_select_zero: every load returns
# 0) as the unchanged copy, and a list whose one mutant is not release 1.4's (rev_bit0
# set to 0x23): each must be refused
R15_MUTANTS = $(PYTHON) r15/function/mutants.py --list r15/function/mutants.txt --design $(R15_FUNCTION_DESIGN) \
	--models $(R15_FUNCTION_MODELS)
R15_REFUSED = $(R15_FUNCTION)_mutants_refused
r15-mutants: r14-src r13-function-models
	$(R15_MUTANTS) --src $(R14_SRC) --jobs $(R15_MUTANT_JOBS) --out $(R15_FUNCTION)_mutants
	rm -rf $(R15_REFUSED)
	$(PYTHON) r14/function/mutants.py --list r15/function/mutants.txt --src $(R14_SRC) --design $(R15_FUNCTION_DESIGN) \
	  --models $(R15_FUNCTION_MODELS) --out $(R15_REFUSED)/scratch --copy f2_select_zero $(R15_REFUSED)/src_broken
	cp -r $(R14_SRC)/tb $(R15_REFUSED)/src_broken/
	$(R15_EXPECT_FAIL) $(R15_REFUSED)/broken_copy.log "the unchanged copy fails a run" \
	  $(R15_MUTANTS) --src $(R15_REFUSED)/src_broken --only rev_bit0 --jobs 1 --out $(R15_REFUSED)/broken_copy
	sed "s/^to localparam logic \[7:0\] REV_VALUE = 8'h21;/to localparam logic [7:0] REV_VALUE = 8'h23;/" \
	  r15/function/mutants.txt > $(R15_REFUSED)/other_draw.txt
	! cmp -s r15/function/mutants.txt $(R15_REFUSED)/other_draw.txt
	$(R15_EXPECT_FAIL) $(R15_REFUSED)/other_draw.log "differs from" \
	  $(PYTHON) r15/function/mutants.py --list $(R15_REFUSED)/other_draw.txt --src $(R14_SRC) \
	  --design $(R15_FUNCTION_DESIGN) --models $(R15_FUNCTION_MODELS) --jobs 1 --out $(R15_REFUSED)/other_draw

# the cluster's proofs of the surviving mutants of dsp_cluster ("check cluster"), each
# after its bench runs on the ASAP7 wrappers (r14/function/cluster_equiv.py, whose formal
# model of dsp_cluster reads no kit file: make r15-kit-proofs); a proof must be PASS.
# Then the bad input: a list whose survivor c_enable_stage is to be proved on a unit that
# the RTL does not have, so that the proof cannot run and is UNDECIDED (r14/function/
# unit_equiv.py): that must fail the run, where r14's driver let it agree. (The first
# bad input tried, ABC's equivalence of the whole cluster for this mutant, was no bad
# input: ABC proved it in 29 s)
R15_PROOFS_REFUSED = $(R15_FUNCTION)_mutant_proofs_refused
r15-mutant-proofs: r14-src r13-function-models
	$(R15_MUTANTS) --src $(R14_SRC) --jobs $(R15_FUNCTION_THREADS) --only-check cluster --cluster-proofs \
	  --out $(R15_FUNCTION)_mutant_proofs
	rm -rf $(R15_PROOFS_REFUSED)
	mkdir -p $(R15_PROOFS_REFUSED)
	sed '/^mutant c_enable_stage$$/,/^check cluster$$/ s/^check cluster$$/check equiv dsp_no_such_unit/' \
	  r15/function/mutants.txt > $(R15_PROOFS_REFUSED)/undecided.txt
	grep -c "^check equiv dsp_no_such_unit$$" $(R15_PROOFS_REFUSED)/undecided.txt | grep -qx 1
	$(R15_EXPECT_FAIL) $(R15_PROOFS_REFUSED)/undecided.log "proof: UNDECIDED" \
	  $(PYTHON) r15/function/mutants.py --list $(R15_PROOFS_REFUSED)/undecided.txt --src $(R14_SRC) \
	  --design $(R15_FUNCTION_DESIGN) --models $(R15_FUNCTION_MODELS) --only c_enable_stage --jobs 1 \
	  --out $(R15_PROOFS_REFUSED)/run

# the model is release 1.4's: its tests are release 1.4's, run as they are
r15-model-tests:
	rm -rf $(R15_FUNCTION)_model_tests
	mkdir -p $(R15_FUNCTION)_model_tests
	$(MAKE) --no-print-directory r14-model-tests > $(R15_FUNCTION)_model_tests/r14-model-tests.log 2>&1; \
	  status=$$?; echo "make r14-model-tests exit $$status" > $(R15_FUNCTION)_model_tests/status.txt; \
	  cat $(R15_FUNCTION)_model_tests/r14-model-tests.log; exit $$status

# each part runs to its end; the summary reads every part's results, and the target
# fails if a part failed or left none
r15-function:
	$(MAKE) -k r15-model-tests r15-bench r15-rev-releases r15-kit-proofs r15-diffsim r15-mutants; \
	  status=$$?; $(PYTHON) r15/function/report.py --build $(BUILD)/r15; report=$$?; \
	  if [ $$status -ne 0 ] || [ $$report -ne 0 ]; then echo "r15-function: FAILED (make exit $$status, summary exit $$report)"; exit 1; fi

r15-function-signoff:
	signoff run signoff/dsp_core_asap7_lp.toml --only lock,design,bench,coverage,mutants -j $(R15_FUNCTION_THREADS) \
	  --out $(R15_FUNCTION)_signoff

r15-function-excerpt:
	$(PYTHON) r15/function/report.py --build $(BUILD)/r15 --signoff $(R15_FUNCTION)_signoff \
	  --excerpt runs/excerpts/r15_function.txt
