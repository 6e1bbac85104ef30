# release 1.7: the function of the register port's reset mend on the levels of releases
# 1.0 and 1.2 that stay offered. The released RTL, bench and model are left as they are:
# r17/r17.mk's copies carry release 1.7's RTL (r17/rtl.patch) and these bench patches:
#   r17/tb_base.patch          release 1.0's bench, model and case generator (copy
#                              build/r17/base/src): the case release record "1.7" and
#                              the copy's case folder, as release 1.1's bench has them
#                              (eco/tb.patch); REV 0x40 in the model's ID word
#                              (0xD5C0_4018 with NREGS 24); the REV case (record rev,
#                              +rev=HH) of release 1.3's bench (r13/tb.patch)
#   r17/tb_fast.patch          the same on release 1.1's bench (copy build/r17/fast/src,
#                              after eco/tb.patch): release 1.3's REV bench change with
#                              release "1.7", the copy's case folder and REV 0x40
#   r17/reset_cut_base.patch   release 1.6's reset-cut case (r16/reset_cut_tb.patch) on
#   r17/reset_cut_fast.patch   each bench: every offset k of the cut from the request
#                              edge, the pins changed during the reset, MODE and CYCLES
#                              read back after it. Release 1.0's counters take no
#                              writes, so on the base copy both variants of the cut
#                              write MODE (0x2 and 0x3); the fast copy keeps release
#                              1.6's variants (CYCLES 0xBAD0_0000, MODE 0x3)
#
# The checks run in RTL simulation (poppy, four-state, the kits' cell models for the
# clock gates and tie cells that the RTL instantiates: build/r13/function_models). Each
# run is judged as sign-off's bench check judges it: exit 0, last line BENCH PASS, no
# BENCH FAIL (r13/function/run_bench.py; --expect fail turns the verdict round). The
# levels are those of the design files: dsp_core_asap7 and dsp_core_ihp (the base copy,
# release 1.0's function) and dsp_core_asap7_fast (the fast copy, release 1.1's function
# at 1,105.92 MHz). "Equal clock periods" runs the reset-cut case with cfg_clk at the
# level's clk period, from a copy of the design file (r16/function/design_copy.py).
#   make r17-bench               each level: the design file's twelve runs, the REV case
#                                and the reset-cut case at the functional clocks; the
#                                reset-cut case at equal clock periods
#   make r17-reset-cut-before    the reset-cut case with release 1.7's benches on the RTL
#                                before the mend (release 1.0's rtl/ for the base levels,
#                                release 1.1's build/eco1/src for the fast level), both
#                                clock settings: each run must fail. Then
#                                r16/function/reset_cut_cases.py reads the six logs:
#                                every k = 0 case passes, every k = 1 case fails with a
#                                register value, no other offset does; and it must refuse
#                                a log of the mended RTL of each copy (exit 1)
#   make r17-rev-releases        each level: +rev=40 passes and +rev=00 fails on release
#                                1.7's RTL; on the RTL before the mend +rev=00 passes and
#                                +rev=40 fails
#   make r17-case-release        each copy's bench, run from a folder without the copy's
#                                case folder, so that it falls back to tests/cases there:
#                                the copy's own case files pass; release 1.0's case files
#                                (no release record) and the copy's files with the record
#                                changed to "release 1.6" must be refused, with the
#                                bench's refusal line in the log
#   make r17-mutants             one-line mutants of every changed line of r17/rtl.patch
#                                that does work (r17/function/mutants.txt, run by
#                                r14/function/mutants.py on dsp_core_ihp with the
#                                reset-cut case as its first run), each killed or listed
#                                with its reason
#   make r17-function            all of the above, each part to its end; fails if one did
# Times at 4 threads with both copies up to date (26 December): r17-bench 31 s,
# r17-reset-cut-before 5 s, r17-rev-releases 4 s, r17-case-release 5 s, r17-mutants 18 s,
# r17-function 54 s; the first r17-function after the bench patches, which rebuilt both
# copies (r17-src, their case files from the patched generators), 92 s.
# Logs: build/r17/function_bench, function_before, function_rev, function_case_release,
# function_mutants (mutants.txt: the table).

R17_FUNCTION_THREADS ?= 4
R17_RUN_BENCH = $(PYTHON) r13/function/run_bench.py --threads $(R17_FUNCTION_THREADS)
R17_EQUAL = $(R17)/function_designs
R17_BEFORE = $(R17)/function_before
R17_REV = $(R17)/function_rev
R17_CASE_CHECK = $(R17)/function_case_release
# the levels (designs/dsp_core_LEVEL.json). In the loops below a level's kit is its name
# without "_fast", and its copy is "fast" for dsp_core_asap7_fast and "base" otherwise
R17_LEVELS = asap7 ihp asap7_fast
# the RTL before the mend, for each copy: release 1.0's rtl/ and release 1.1's copy
R17_BEFORE_RTL_base = .
R17_BEFORE_RTL_fast = $(ECO1_SRC)

.PHONY: r17-function r17-bench r17-reset-cut-before r17-rev-releases r17-case-release \
	r17-mutants r17-designs

# the design files with cfg_clk at the clk period, one for each level; and the IHP base
# design file with the reset cut as its first run, for the mutants (the levels' design
# files hold twelve runs, the most that sign-off's design check allows)
r17-designs:
	for level in $(R17_LEVELS); do \
	  $(PYTHON) r16/function/design_copy.py --design designs/dsp_core_$$level.json --equal-clocks \
	    --out $(R17_EQUAL)/dsp_core_$${level}_equal.json || exit 1; \
	done
	$(PYTHON) r16/function/design_copy.py --design designs/dsp_core_ihp.json --first-test reset_cut \
	  --out $(R17_EQUAL)/dsp_core_ihp_reset_cut.json

# release 1.7's RTL and benches, as the design files name them: the design's twelve runs,
# REV and the reset cut, then the reset cut at equal clock periods
r17-bench: r17-src r13-function-models r17-designs
	rm -rf $(R17)/function_bench
	for level in $(R17_LEVELS); do \
	  kit=$${level%_fast}; \
	  $(R17_RUN_BENCH) --design designs/dsp_core_$$level.json --models $(R13_MODELS)/$$kit \
	    --design-runs --test rev --test reset_cut --out $(R17)/function_bench/$$level || exit 1; \
	  $(R17_RUN_BENCH) --design $(R17_EQUAL)/dsp_core_$${level}_equal.json --models $(R13_MODELS)/$$kit \
	    --test reset_cut --out $(R17)/function_bench/$${level}_equal || exit 1; \
	done
	cat $(R17)/function_bench/*/summary.txt

# the reset cut with release 1.7's benches and case files on the RTL before the mend:
# each run must fail, and the failing cases must be the issue's. Then the case reader on
# a log of the mended RTL of each copy (from make r17-bench, whose k = 1 cases pass): it
# must refuse each (exit 1)
r17-reset-cut-before: eco1-src r17-src r13-function-models r17-designs
	rm -rf $(R17_BEFORE)
	for level in $(R17_LEVELS); do \
	  kit=$${level%_fast}; \
	  case $$level in *_fast) copy=fast; rtl=$(R17_BEFORE_RTL_fast);; *) copy=base; rtl=$(R17_BEFORE_RTL_base);; esac; \
	  $(R17_RUN_BENCH) --design designs/dsp_core_$$level.json --models $(R13_MODELS)/$$kit \
	    --rtl-from $$rtl --bench-from $(R17)/$$copy/src --test reset_cut --expect fail \
	    --out $(R17_BEFORE)/$$level || exit 1; \
	  $(R17_RUN_BENCH) --design $(R17_EQUAL)/dsp_core_$${level}_equal.json --models $(R13_MODELS)/$$kit \
	    --rtl-from $$rtl --bench-from $(R17)/$$copy/src --test reset_cut --expect fail \
	    --out $(R17_BEFORE)/$${level}_equal || exit 1; \
	done
	$(PYTHON) r16/function/reset_cut_cases.py $(R17_BEFORE)/*/test=reset_cut,*.log \
	  > $(R17_BEFORE)/cases.txt; status=$$?; cat $(R17_BEFORE)/cases.txt; exit $$status
	@echo "the case reader on the mended RTL's logs, one for each copy: it must refuse each (exit 1)"
	for log in "$(R17)/function_bench/ihp/test=reset_cut,cfg_period_ns=20.log" \
	           "$(R17)/function_bench/asap7_fast/test=reset_cut,cfg_period_ns=10.log"; do \
	  $(PYTHON) r16/function/reset_cut_cases.py "$$log"; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "expected exit 1 (cases not the issue's), got $$status"; exit 1; fi; \
	done

# REV by its stated value: 0x40 passes and release 1.0's and 1.1's 0x00 fails on release
# 1.7's RTL; on the RTL before the mend (the same RTL and bench as r17-reset-cut-before)
# 0x00 passes and 0x40 fails
r17-rev-releases: eco1-src r17-src r13-function-models
	rm -rf $(R17_REV)
	for level in $(R17_LEVELS); do \
	  kit=$${level%_fast}; \
	  case $$level in *_fast) copy=fast; rtl=$(R17_BEFORE_RTL_fast);; *) copy=base; rtl=$(R17_BEFORE_RTL_base);; esac; \
	  $(R17_RUN_BENCH) --design designs/dsp_core_$$level.json --models $(R13_MODELS)/$$kit \
	    --test rev --plusargs +rev=40 --out $(R17_REV)/release17_$$level || exit 1; \
	  $(R17_RUN_BENCH) --design designs/dsp_core_$$level.json --models $(R13_MODELS)/$$kit \
	    --test rev --plusargs +rev=00 --expect fail --out $(R17_REV)/wrong_release17_$$level || exit 1; \
	  $(R17_RUN_BENCH) --design designs/dsp_core_$$level.json --models $(R13_MODELS)/$$kit \
	    --rtl-from $$rtl --bench-from $(R17)/$$copy/src --test rev --plusargs +rev=00 \
	    --out $(R17_REV)/before_$$level || exit 1; \
	  $(R17_RUN_BENCH) --design designs/dsp_core_$$level.json --models $(R13_MODELS)/$$kit \
	    --rtl-from $$rtl --bench-from $(R17)/$$copy/src --test rev --plusargs +rev=40 --expect fail \
	    --out $(R17_REV)/wrong_before_$$level || exit 1; \
	done
	cat $(R17_REV)/*/summary.txt

# the case files that each copy's bench accepts. run_bench.py names a run by its
# plusargs, so a +cases=DIR with a slash cannot be given; instead the bench runs in a
# folder of its own, where the copy's case folder (CASE_FOLDER, from the repository root)
# does not exist and the bench falls back to tests/cases. Test workload, whose case file
# reads no ID, so that release 1.0's file runs to its 'finish' record, where a file
# without a release record is refused
R17_CASE_RUN = $(PYTHON) $(CURDIR)/r13/function/run_bench.py --threads $(R17_FUNCTION_THREADS)
r17-case-release: r17-src r13-function-models
	rm -rf $(R17_CASE_CHECK)
	for copy in base fast; do \
	  case $$copy in fast) level=asap7_fast;; *) level=asap7;; esac; \
	  folder=$(R17_CASE_CHECK)/$$copy; \
	  mkdir -p $$folder/own/tests $$folder/release10/tests $$folder/release16/tests; \
	  cp -r $(R17)/$$copy/src/tests/cases $$folder/own/tests/; \
	  cp -r tests/cases $$folder/release10/tests/; \
	  cp -r $(R17)/$$copy/src/tests/cases $$folder/release16/tests/; \
	  sed -i 's/^release 1\.7$$/release 1.6/' $$folder/release16/tests/cases/*.txt; \
	  for files in own release10 release16; do \
	    if [ $$files = own ]; then expect=pass; else expect=fail; fi; \
	    (cd $$folder/$$files && $(R17_CASE_RUN) --design $(CURDIR)/designs/dsp_core_$$level.json \
	      --models $(CURDIR)/$(R13_MODELS)/asap7 --rtl-from $(CURDIR)/$(R17)/$$copy/src \
	      --bench-from $(CURDIR)/$(R17)/$$copy/src --test workload --expect $$expect \
	      --out $(CURDIR)/$(R17_CASE_CHECK)/$$copy/runs_$$files) || exit 1; \
	  done; \
	  grep -q "case file tests/cases/workload.txt$$" $(R17_CASE_CHECK)/$$copy/runs_own/test=workload,*.log \
	    || { echo "$$copy: the bench did not read the fallback folder's own case file"; exit 1; }; \
	  grep -q "has no 'release 1.7' record" $(R17_CASE_CHECK)/$$copy/runs_release10/test=workload,*.log \
	    || { echo "$$copy: release 1.0's case file failed, but not by its missing release record"; exit 1; }; \
	  grep -q "is for release 1.6, the bench for 1.7" $(R17_CASE_CHECK)/$$copy/runs_release16/test=workload,*.log \
	    || { echo "$$copy: the release 1.6 case file failed, but not by its release record"; exit 1; }; \
	done
	cat $(R17_CASE_CHECK)/*/runs_*/summary.txt

# one-line mutants of release 1.7's RTL changes, four side by side, each on one thread,
# against the runs of dsp_core_ihp with the reset cut first: REV, workload and random
# first, then the reset cut, then the design's other runs (r14/function/mutants.py's
# order)
R17_MUTANT_DESIGN = $(R17_EQUAL)/dsp_core_ihp_reset_cut.json
r17-mutants: r17-src r13-function-models r17-designs
	$(PYTHON) r14/function/mutants.py --list r17/function/mutants.txt --src $(R17_BASE_SRC) \
	  --design $(R17_MUTANT_DESIGN) --models $(R13_MODELS)/ihp --jobs $(R17_FUNCTION_THREADS) \
	  --out $(R17)/function_mutants

# each part runs to its end, and the target fails if one did; the case reader reads
# r17-bench's logs, so r17-bench runs first
r17-function:
	$(MAKE) -k r17-bench r17-rev-releases r17-case-release r17-mutants; status=$$?; \
	  $(MAKE) r17-reset-cut-before || status=1; exit $$status
