# release 1.6: the design review's register-port reset tests (design review, ECO-R3 and
# the rows of section 4) on release 1.6's RTL (build/r16/src, the register port's reset
# mend), with release 1.3's review bench (r13/review.mk: review13_tb) on a copy of
# release 1.6's, its case files written from release 1.6's model (REV 0x30), at release
# 1.3's eight clock pairs. The bench uses the ports only. One line of the case generator
# changes (r16/review_cases.patch): ECO-R12's test reads the ID of the model's release,
# where release 1.3 wrote the 1.3 base's (REV 0x10).
#   make r16-review-r3-first  ECO-R3 with the host's pins changed in the reset's first
#                             cfg_clk cycle, the reset 0 to 6 cfg_clk cycles after the
#                             request (the test that fails at delay 1 on release 1.3's RTL,
#                             run review13-r3-first): every run must pass
#   make r16-review-bench     the other review tests at the same pairs, but the REV test of
#                             the 1.3 base (r11_rev_base, which states REV 0x10 for the
#                             base): every run must pass
#   make r16-review           both
# Runs take one simulator thread each; make -j4 keeps to four.
# Include after r13/review.mk and r16/function.mk.

R16_REVIEW_RUNS = $(R16)/review_runs

# the review bench and its case generator (r13/review_tb.patch adds only those two files)
# on a copy of release 1.6's copy, and the case files from release 1.6's model, whose ID
# words carry REV 0x30
R16_REVIEW_SRC = $(R16)/review_src
R16_REVIEW_CASES = $(R16_REVIEW_SRC)/tests/review13
R16_REVIEW_BENCH = $(R16_REVIEW_SRC)/tb/review13_tb.sv

$(R16_REVIEW_SRC)/stamp: $(R16_SRC)/stamp r13/review_tb.patch r16/review_cases.patch
	rm -rf $(R16_REVIEW_SRC)
	mkdir -p $(R16_REVIEW_SRC)
	cp -r $(R16_SRC)/rtl $(R16_SRC)/tb $(R16_SRC)/model $(R16_SRC)/tests $(R16_REVIEW_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(R16_REVIEW_SRC) < r13/review_tb.patch
	patch -p1 --no-backup-if-mismatch -d $(R16_REVIEW_SRC) < r16/review_cases.patch
	cd $(R16_REVIEW_SRC) && $(PYTHON) tb/review13_cases.py --out tests/review13 > review13_cases.log
	touch $@

# RTL file lists: each low-power level's design file, in release 1.6's copy
R16_REVIEW_RTL_asap7 := $(shell $(PYTHON) tools/design_files.py designs/dsp_core_asap7_lp.json)
R16_REVIEW_RTL_ihp := $(shell $(PYTHON) tools/design_files.py designs/dsp_core_ihp_lp.json)

R16_REVIEW_TESTS = $(filter-out r11_rev_base,$(REVIEW13_TESTS))

.PHONY: r16-review r16-review-r3-first r16-review-bench

# one run of the review bench on release 1.6's RTL: $(1) folder, $(2) test, $(3) pair
define r16_review_runs
$(call review13_sim,$(R16_REVIEW_RUNS)/$(1)/$(2)@$(3).verdict,$(call review13_kit,$(3)),$(R16_REVIEW_RTL_$(call review13_kit,$(3))),review13_tb,$(R16_REVIEW_BENCH),$(2),$(3),$(R16_REVIEW_CASES),$(R16_SRC)/stamp $(R16_REVIEW_SRC)/stamp)
endef

$(foreach pair,$(REVIEW13_PAIRS),$(foreach test,$(REVIEW13_FIRST_TESTS),$(eval $(call r16_review_runs,r3_first,$(test),$(pair)))))
$(foreach pair,$(REVIEW13_PAIRS),$(foreach test,$(R16_REVIEW_TESTS),$(eval $(call r16_review_runs,bench,$(test),$(pair)))))

R16_REVIEW_FIRST_VERDICTS = $(foreach pair,$(REVIEW13_PAIRS),$(foreach test,$(REVIEW13_FIRST_TESTS),$(R16_REVIEW_RUNS)/r3_first/$(test)@$(pair).verdict))
R16_REVIEW_BENCH_VERDICTS = $(foreach pair,$(REVIEW13_PAIRS),$(foreach test,$(R16_REVIEW_TESTS),$(R16_REVIEW_RUNS)/bench/$(test)@$(pair).verdict))

r16-review-r3-first: $(R16_REVIEW_FIRST_VERDICTS)
	$(PYTHON) r13/review/summary.py --expect pass --out $(R16_REVIEW_RUNS)/r3_first_summary.txt $^

r16-review-bench: $(R16_REVIEW_BENCH_VERDICTS)
	$(PYTHON) r13/review/summary.py --expect pass --out $(R16_REVIEW_RUNS)/bench_summary.txt $^

r16-review: r16-review-r3-first r16-review-bench
