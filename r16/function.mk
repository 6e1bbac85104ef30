# release 1.6: the function of the register port's reset mend. The released RTL, bench and
# model are left as they are: release 1.4's patch chain (r14/function.mk), then release
# 1.6's RTL (the mend and REV 0x30, r16/rtl.patch), its REV bench change (REV 0x30 in the
# model, the bench's case release and folder and the case generator, r16/tb.patch) and
# the reset-cut bench case (r16/reset_cut_tb.patch) are applied to a copy in
# build/r16/src, the RTL and bench of both low-power levels.
#   make r16-src          the copy (its case files from the patched generator)

R16 = $(BUILD)/r16
R16_SRC = $(R16)/src
R16_PATCHES = $(R14_PATCHES) r16/rtl.patch r16/tb.patch r16/reset_cut_tb.patch

.PHONY: r16-src

# the same rules as release 1.3's copies (r13/function.mk)
$(eval $(call r13_src_rules,$(R16_SRC),$(R16_PATCHES)))

r16-src: $(R16_SRC)/stamp

# ---------------------------------------------------------------------------------------
# release 1.6's function checks in RTL simulation (poppy, four-state, the kits' cell models
# for the clock gates and tie cells that the RTL instantiates: build/r13/function_models).
# Each run is judged as sign-off's bench check judges it: exit 0, last line BENCH PASS, no
# BENCH FAIL (r13/function/run_bench.py; --expect fail turns the verdict round). The runs
# and clocks are those of release 1.3's design files of each kit (designs/
# dsp_core_ihp_r13.json, dsp_core_asap7_r13.json: the same clocks as the low-power levels),
# with the RTL and the bench of a copy (--rtl-from, --bench-from). "Equal clock periods"
# runs the reset-cut case with cfg_clk at the kit's clk period (5.08626 ns on IHP, 1.01725
# ns on ASAP7), from a copy of the design file with that period (r16/function/
# design_copy.py: the bench takes the first +cfg_period_ns that it is given, so a
# --plusargs after the design's own cannot change it).
#   make r16-bench               release 1.6's RTL and bench, both kits: every run of the
#                                design, the REV case and the reset-cut case at the
#                                functional clocks; the reset-cut case at equal periods
#   make r16-reset-cut-before    the reset-cut case on release 1.4's RTL (before the mend)
#                                with release 1.6's bench, both kits, both clock settings:
#                                each run must fail; then r16/function/reset_cut_cases.py
#                                reads the four logs: every k = 0 case passes, every k = 1
#                                case (the cut right after the request edge, the issue's)
#                                fails with a register value, and no case at another
#                                offset does; cases in which cfg_ack rises at the cut's
#                                first edge (release 1.4's finish) are listed by offset;
#                                and the same script must refuse a log of the mended RTL
#   make r16-rev-releases        REV 0x30 (+rev=30) on release 1.6's RTL, both kits; and
#                                +rev=20 (release 1.4's REV) on it, which must fail
#   make r16-mutants             one-line mutants of every changed line of r16/rtl.patch
#                                that does work (r16/function/mutants.txt, run by
#                                r14/function/mutants.py on the IHP wrappers, the design's
#                                runs and the reset cut), each killed or listed with its
#                                reason
#   make r16-function            all of the above
# Times at 4 threads with both copies up to date (25 December): r16-bench 23 s,
# r16-reset-cut-before 4 s, r16-rev-releases 3 s, r16-mutants 21 s, r16-function 47 s.
# Logs: build/r16/function_bench, function_before, function_rev, function_mutants
# (mutants.txt: the table).

R16_FUNCTION_THREADS ?= 4
R16_RUN_BENCH = $(PYTHON) r13/function/run_bench.py --threads $(R16_FUNCTION_THREADS)
R16_EQUAL = $(R16)/function_designs
R16_BEFORE = $(R16)/function_before
R16_KITS = ihp asap7

.PHONY: r16-function r16-bench r16-reset-cut-before r16-rev-releases r16-mutants r16-equal-designs

# the design files with cfg_clk at the clk period, one for each kit; and the IHP design
# file with the reset cut as its first run, for the mutants (the levels' design files hold
# twelve runs, the most that sign-off's design check allows)
r16-equal-designs:
	for kit in $(R16_KITS); do \
	  $(PYTHON) r16/function/design_copy.py --design designs/dsp_core_$${kit}_r13.json --equal-clocks \
	    --out $(R16_EQUAL)/dsp_core_$${kit}_r13_equal.json || exit 1; \
	done
	$(PYTHON) r16/function/design_copy.py --design designs/dsp_core_ihp_r13.json --first-test reset_cut \
	  --out $(R16_EQUAL)/dsp_core_ihp_r13_reset_cut.json

# release 1.6's RTL and bench: the design's twelve runs, REV and the reset cut, then the
# reset cut at equal clock periods, on each kit's wrappers
r16-bench: r16-src r13-function-models r16-equal-designs
	rm -rf $(R16)/function_bench
	for kit in $(R16_KITS); do \
	  $(R16_RUN_BENCH) --design designs/dsp_core_$${kit}_r13.json --models $(R13_MODELS)/$$kit \
	    --rtl-from $(R16_SRC) --bench-from $(R16_SRC) --design-runs --test rev --test reset_cut \
	    --out $(R16)/function_bench/$$kit || exit 1; \
	  $(R16_RUN_BENCH) --design $(R16_EQUAL)/dsp_core_$${kit}_r13_equal.json --models $(R13_MODELS)/$$kit \
	    --rtl-from $(R16_SRC) --bench-from $(R16_SRC) --test reset_cut \
	    --out $(R16)/function_bench/$${kit}_equal || exit 1; \
	done
	cat $(R16)/function_bench/*/summary.txt

# the reset cut on release 1.4's RTL (build/r14/src), with release 1.6's bench and case
# file: each run must fail, and the failing cases must be the issue's. Then the case
# reader on a log of the mended RTL (from make r16-bench, whose k = 1 cases pass): it
# must refuse it (exit 1)
r16-reset-cut-before: r14-src r16-src r13-function-models r16-equal-designs
	rm -rf $(R16_BEFORE)
	for kit in $(R16_KITS); do \
	  $(R16_RUN_BENCH) --design designs/dsp_core_$${kit}_r13.json --models $(R13_MODELS)/$$kit \
	    --rtl-from $(R14_SRC) --bench-from $(R16_SRC) --test reset_cut --expect fail \
	    --out $(R16_BEFORE)/$$kit || exit 1; \
	  $(R16_RUN_BENCH) --design $(R16_EQUAL)/dsp_core_$${kit}_r13_equal.json --models $(R13_MODELS)/$$kit \
	    --rtl-from $(R14_SRC) --bench-from $(R16_SRC) --test reset_cut --expect fail \
	    --out $(R16_BEFORE)/$${kit}_equal || exit 1; \
	done
	$(PYTHON) r16/function/reset_cut_cases.py $(R16_BEFORE)/*/test=reset_cut,*.log \
	  > $(R16_BEFORE)/cases.txt; status=$$?; cat $(R16_BEFORE)/cases.txt; exit $$status
	@echo "the case reader on the mended RTL's log: it must refuse it (exit 1)"
	$(PYTHON) r16/function/reset_cut_cases.py "$(R16)/function_bench/ihp/test=reset_cut,cfg_period_ns=20.log"; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "expected exit 1 (cases not the issue's), got $$status"; exit 1; fi

# REV by its stated value on release 1.6's RTL and bench, both kits: 0x30 passes, release
# 1.4's 0x20 must fail
R16_REV = $(R16)/function_rev
r16-rev-releases: r16-src r13-function-models
	rm -rf $(R16_REV)
	for kit in $(R16_KITS); do \
	  $(R16_RUN_BENCH) --design designs/dsp_core_$${kit}_r13.json --models $(R13_MODELS)/$$kit \
	    --rtl-from $(R16_SRC) --bench-from $(R16_SRC) --test rev --plusargs +rev=30 \
	    --out $(R16_REV)/release16_$$kit || exit 1; \
	  $(R16_RUN_BENCH) --design designs/dsp_core_$${kit}_r13.json --models $(R13_MODELS)/$$kit \
	    --rtl-from $(R16_SRC) --bench-from $(R16_SRC) --test rev --plusargs +rev=20 --expect fail \
	    --out $(R16_REV)/wrong_release16_$$kit || exit 1; \
	done
	cat $(R16_REV)/*/summary.txt

# one-line mutants of release 1.6's RTL changes, four side by side, each on one thread,
# against every run of release 1.3's IHP design file (the clocks of the IHP low-power
# level) and the reset cut: REV, workload and random first, then the reset cut, then the
# design's other runs (r14/function/mutants.py's order)
R16_MUTANT_DESIGN = $(R16_EQUAL)/dsp_core_ihp_r13_reset_cut.json
r16-mutants: r16-src r13-function-models r16-equal-designs
	$(PYTHON) r14/function/mutants.py --list r16/function/mutants.txt --src $(R16_SRC) \
	  --design $(R16_MUTANT_DESIGN) --models $(R13_MODELS)/ihp --jobs $(R16_FUNCTION_THREADS) \
	  --out $(R16)/function_mutants

# each part runs to its end, and the target fails if one did; the case reader reads
# r16-bench's log, so r16-bench runs first
r16-function:
	$(MAKE) -k r16-bench r16-rev-releases r16-mutants; status=$$?; \
	  $(MAKE) r16-reset-cut-before || status=1; exit $$status
