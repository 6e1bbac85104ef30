# release 1.3: the design review's open tests of the release 1.1 change (issue 18,
# section 3; design review, sections 4.5 and 4.6), run on the release 1.3 base.
# The base's copy build/r13/src (make r13-src) is copied to build/r13/review_src and
# r13/review_tb.patch is applied to it; the patch only adds files (the bench
# tb/review13_tb.sv and its case generator tb/review13_cases.py). Nothing that the
# released levels or build/r13/src read is changed.
#   make review13-src       the copy and its case files (tests/review13)
#   make review13-bench     the review tests on the base RTL at eight clock pairs: all must pass
#   make review13-r3-first  ECO-R3 with the host's pins changed in the reset's first cycle,
#                           a delay a run (the listed miss of design review 4.6)
#   make review13-periods   the base bench's own tests (dsp_core_tb) at the eight clock pairs
#   make review13-rev       ECO-R11: ID and the release probe on releases 1.0 and 1.1
#   make review13-mutants   each review test on a broken copy of the RTL: each must fail
#   make review13-survivors broken copies that the tests do not catch, kept on record
#   make review13-proof     the mutant write_beats_reset against the base RTL under the
#                           minimum rst_n length (SymbiYosys), with runs that must fail
#   make review13           all of the above
# Runs take one simulator thread each; make -j4 keeps to four.
# include this file after r13/function.mk (it uses R13 and R13_SRC)

REVIEW13_SRC = $(R13)/review_src
REVIEW13_CASES = $(REVIEW13_SRC)/tests/review13
REVIEW13_RUNS = $(R13)/review_runs
REVIEW13_MODELS = $(R13)/review_models
REVIEW13_MUT = $(R13)/review_mut
REVIEW13_REL11 = $(R13)/review_rel11
REVIEW13_PROOF = $(R13)/review_proof

.PHONY: review13 review13-src review13-bench review13-r3-first review13-periods review13-rev \
	review13-mutants review13-survivors review13-proof

review13: review13-bench review13-r3-first review13-periods review13-rev review13-mutants review13-survivors \
	review13-proof

# the copy: build/r13/src as make r13-src leaves it, then the review patch, then the
# review's case files from the model
$(REVIEW13_SRC)/stamp: $(R13_SRC)/stamp r13/review_tb.patch
	rm -rf $(REVIEW13_SRC)
	mkdir -p $(REVIEW13_SRC)
	cp -r $(R13_SRC)/rtl $(R13_SRC)/tb $(R13_SRC)/model $(R13_SRC)/tests $(REVIEW13_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(REVIEW13_SRC) < r13/review_tb.patch
	cd $(REVIEW13_SRC) && $(PYTHON) tb/review13_cases.py --out tests/review13 > review13_cases.log
	touch $@

review13-src: $(REVIEW13_SRC)/stamp

# kit cell models for simulation, copied at run time (the clock gates and the REV tie
# cells are kit cells): ASAP7 ships RVT models only, and the LVT cells have the same
# functions under other names
REVIEW13_ASAP7_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
REVIEW13_MODELS_asap7 = $(REVIEW13_MODELS)/asap7/SEQ_RVT_TT_220101_L.v $(REVIEW13_MODELS)/asap7/SIMPLE_RVT_TT_201020_L.v
REVIEW13_MODELS_ihp = $(REVIEW13_MODELS)/ihp/sg13g2_stdcell.v

$(REVIEW13_MODELS)/asap7/%_L.v: $(REVIEW13_ASAP7_MODEL_DIR)/asap7sc7p5t_%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(REVIEW13_MODELS)/ihp/sg13g2_stdcell.v: $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
	mkdir -p $(@D)
	cp $< $@

# clock pairs: clk period, cfg_clk period (ns), the kit whose cell wrappers the RTL
# takes, and the cfg_clk phase (ns; the benches' default is 3.137). Interface 1.1: ASAP7
# func 1.01725 | 10, shift 10 | 10; IHP func 5.08626 | 20, shift 40 | 40; each kit's clk
# against the other kit's functional cfg_clk; and the shift ratio with 1% drift, so that
# every phase between the two clocks occurs. At equal periods the phase is fixed: it
# is set so that the register port's request level rises 35% of a clk period after a clk
# edge, which the planned accesses of the review bench need
REVIEW13_PAIRS = a7f a7s a7d a7c20 ihf ihs ihd ih10
REVIEW13_PAIR_a7f = 1.01725 10 asap7 3.137
REVIEW13_PAIR_a7s = 10 10 asap7 8.5
REVIEW13_PAIR_a7d = 10.1 10 asap7 3.137
REVIEW13_PAIR_a7c20 = 1.01725 20 asap7 3.137
REVIEW13_PAIR_ihf = 5.08626 20 ihp 3.137
REVIEW13_PAIR_ihs = 40 40 ihp 35
REVIEW13_PAIR_ihd = 40.4 40 ihp 3.137
REVIEW13_PAIR_ih10 = 5.08626 10 ihp 3.137
review13_clk = $(word 1,$(REVIEW13_PAIR_$(1)))
review13_cfg = $(word 2,$(REVIEW13_PAIR_$(1)))
review13_kit = $(word 3,$(REVIEW13_PAIR_$(1)))
review13_phase = $(word 4,$(REVIEW13_PAIR_$(1)))

# RTL file lists: the base's (the design file's order, in the review copy), a broken
# copy's, release 1.0's (the repository's rtl/, only read: the design files of release
# 1.0 name release 1.7's copy, whose folder is taken off) and release 1.1's (a copy
# with eco/rtl.patch); each design file is read once
REVIEW13_RTL_BASE_asap7 := $(subst build/r13/src/,$(REVIEW13_SRC)/,$(shell $(PYTHON) tools/design_files.py designs/dsp_core_asap7_r13.json))
REVIEW13_RTL_BASE_ihp := $(subst build/r13/src/,$(REVIEW13_SRC)/,$(shell $(PYTHON) tools/design_files.py designs/dsp_core_ihp_r13.json))
REVIEW13_RTL_REL10_asap7 := $(subst build/r17/base/src/,,$(shell $(PYTHON) tools/design_files.py designs/dsp_core_asap7.json))
REVIEW13_RTL_REL10_ihp := $(subst build/r17/base/src/,,$(shell $(PYTHON) tools/design_files.py designs/dsp_core_ihp.json))
REVIEW13_RTL_REL11_asap7 := $(subst build/eco1/src/,$(REVIEW13_REL11)/,$(shell $(PYTHON) tools/design_files.py designs/dsp_core_asap7_eco1.json))
REVIEW13_RTL_REL11_ihp := $(subst build/eco1/src/,$(REVIEW13_REL11)/,$(shell $(PYTHON) tools/design_files.py designs/dsp_core_ihp_eco1.json))
review13_rtl_base = $(REVIEW13_RTL_BASE_$(1))
review13_rtl_mut = $(subst $(REVIEW13_SRC)/rtl/,$(REVIEW13_MUT)/$(2)/rtl/,$(REVIEW13_RTL_BASE_$(1)))
review13_rtl_rel10 = $(REVIEW13_RTL_REL10_$(1))
review13_rtl_rel11 = $(REVIEW13_RTL_REL11_$(1))

REVIEW13_BENCH = $(REVIEW13_SRC)/tb/review13_tb.sv
REVIEW13_RELEASE_BENCH = $(REVIEW13_SRC)/tb/dsp_core_tb_memory.sv $(REVIEW13_SRC)/tb/dsp_core_tb.sv

# one simulation: $(1) verdict file, $(2) kit, $(3) RTL files, $(4) top, $(5) bench
# files, $(6) test, $(7) clock pair, $(8) case folder, $(9) more prerequisites. The run's
# output is VERDICT.out, its exit code VERDICT.exit. The bench comes first: the kit's
# models set `timescale 1ns/10ps for the files after them, and the benches' clocks need
# 1 ps (dsp_core_tb has no `timescale of its own)
define review13_sim
$(1): $(REVIEW13_SRC)/stamp $(REVIEW13_MODELS_$(2)) r13/review/verdict.py $(9)
	mkdir -p $$(@D)
	$(POPPY) sim --timescale 1ns/1ps --threads 1 --seed 1 -nospecify $(5) $(REVIEW13_MODELS_$(2)) \
	  $(3) --top $(4) +test=$(6) +cfg_period_ns=$(call review13_cfg,$(7)) +cfg_phase_ns=$(call review13_phase,$(7)) \
	  +cases=$(8) +period_ns=$(call review13_clk,$(7)) > $(1).out 2>&1; echo $$$$? > $(1).exit
	$(PYTHON) r13/review/verdict.py $(1).out $(1).exit > $$@
	@cat $$@
endef

# the review tests on the base RTL; review13_macs runs on the release bench
REVIEW13_TESTS = r1_mode_add r3_pins_second r4_reset_sweep r6_stop r7_long_freeze r8_profile \
	r11_rev_base r12_id_after
REVIEW13_FIRST_TESTS = $(foreach delay,0 1 2 3 4 5 6,r3_pins_first_d$(delay))

define review13_base_runs
$(call review13_sim,$(REVIEW13_RUNS)/bench/$(2)@$(1).verdict,$(call review13_kit,$(1)),$(call review13_rtl_base,$(call review13_kit,$(1))),review13_tb,$(REVIEW13_BENCH),$(2),$(1),$(REVIEW13_CASES),)
endef

define review13_first_runs
$(call review13_sim,$(REVIEW13_RUNS)/r3_first/$(2)@$(1).verdict,$(call review13_kit,$(1)),$(call review13_rtl_base,$(call review13_kit,$(1))),review13_tb,$(REVIEW13_BENCH),$(2),$(1),$(REVIEW13_CASES),)
endef

define review13_release_runs
$(call review13_sim,$(REVIEW13_RUNS)/$(3)/$(2)@$(1).verdict,$(call review13_kit,$(1)),$(call review13_rtl_base,$(call review13_kit,$(1))),dsp_core_tb,$(REVIEW13_RELEASE_BENCH),$(2),$(1),$(4),)
endef

$(foreach pair,$(REVIEW13_PAIRS),$(foreach test,$(REVIEW13_TESTS),$(eval $(call review13_base_runs,$(pair),$(test)))))
$(foreach pair,$(REVIEW13_PAIRS),$(foreach test,$(REVIEW13_FIRST_TESTS),$(eval $(call review13_first_runs,$(pair),$(test)))))
$(foreach pair,$(REVIEW13_PAIRS),$(eval $(call review13_release_runs,$(pair),review13_macs,bench,$(REVIEW13_CASES))))

REVIEW13_BENCH_VERDICTS = $(foreach pair,$(REVIEW13_PAIRS),$(foreach test,$(REVIEW13_TESTS) review13_macs,$(REVIEW13_RUNS)/bench/$(test)@$(pair).verdict))
REVIEW13_FIRST_VERDICTS = $(foreach pair,$(REVIEW13_PAIRS),$(foreach test,$(REVIEW13_FIRST_TESTS),$(REVIEW13_RUNS)/r3_first/$(test)@$(pair).verdict))

review13-bench: $(REVIEW13_BENCH_VERDICTS)
	$(PYTHON) r13/review/summary.py --expect pass --out $(REVIEW13_RUNS)/bench_summary.txt $^

review13-r3-first: $(REVIEW13_FIRST_VERDICTS)
	$(PYTHON) r13/review/summary.py --expect pass --out $(REVIEW13_RUNS)/r3_first_summary.txt $^

# the base bench's own tests at every clock pair, with the base's case files (the
# copy's tests/cases, unchanged)
REVIEW13_RELEASE_TESTS = workload alu_shifter mac lsu collide xread stall_lsu gaps_stalls register_port \
	reset port_reset random rev

$(foreach pair,$(REVIEW13_PAIRS),$(foreach test,$(REVIEW13_RELEASE_TESTS),$(eval $(call review13_release_runs,$(pair),$(test),periods,$(REVIEW13_SRC)/tests/cases))))

REVIEW13_PERIOD_VERDICTS = $(foreach pair,$(REVIEW13_PAIRS),$(foreach test,$(REVIEW13_RELEASE_TESTS),$(REVIEW13_RUNS)/periods/$(test)@$(pair).verdict))

review13-periods: $(REVIEW13_PERIOD_VERDICTS)
	$(PYTHON) r13/review/summary.py --expect pass --out $(REVIEW13_RUNS)/periods_summary.txt $^

# ECO-R11 on earlier releases: release 1.1's RTL is a copy with eco/rtl.patch
$(REVIEW13_REL11)/stamp: eco/rtl.patch $(sort $(wildcard rtl/*.sv rtl/*/*.sv))
	rm -rf $(REVIEW13_REL11)
	mkdir -p $(REVIEW13_REL11)
	cp -r rtl $(REVIEW13_REL11)/
	patch -p1 --no-backup-if-mismatch -d $(REVIEW13_REL11) < eco/rtl.patch
	touch $@

# $(1) clock pair, $(2) release (rel10, rel11), $(3) case file, $(4) group, $(5) prerequisite
define review13_rev_runs
$(call review13_sim,$(REVIEW13_RUNS)/$(4)/$(3)_on_$(2)@$(1).verdict,$(call review13_kit,$(1)),$(call review13_rtl_$(2),$(call review13_kit,$(1))),review13_tb,$(REVIEW13_BENCH),$(3),$(1),$(REVIEW13_CASES),$(5))
endef

$(foreach pair,a7f ihf,$(eval $(call review13_rev_runs,$(pair),rel10,r11_rev_rel10,rev,)))
$(foreach pair,a7f ihf,$(eval $(call review13_rev_runs,$(pair),rel11,r11_rev_rel11,rev,$(REVIEW13_REL11)/stamp)))

REVIEW13_REV_VERDICTS = $(foreach pair,a7f ihf,$(REVIEW13_RUNS)/rev/r11_rev_rel10_on_rel10@$(pair).verdict \
	$(REVIEW13_RUNS)/rev/r11_rev_rel11_on_rel11@$(pair).verdict)

review13-rev: $(REVIEW13_REV_VERDICTS)
	$(PYTHON) r13/review/summary.py --expect pass --out $(REVIEW13_RUNS)/rev_summary.txt $^

# broken copies: each review test must fail on the copy made for it (r13/review/break_rtl.py)
REVIEW13_FAULTS = r1_add_follows_cnt_en r3_hold_in_reset r4_gate_without_reset r6_cycles_stop_early \
	r6_macs_wrap r7_freeze_count r8_frozen_not_counted r11_rev_zero r12_ack_late2 r12_ack_late3 \
	r12_ack_late6 r12_start_ignores_ack

$(foreach fault,$(REVIEW13_FAULTS),$(eval $(REVIEW13_MUT)/$(fault)/stamp: $(REVIEW13_SRC)/stamp r13/review/break_rtl.py ; \
	$(PYTHON) r13/review/break_rtl.py --fault $(fault) --src $(REVIEW13_SRC)/rtl --out $(REVIEW13_MUT)/$(fault) && touch $$@))

# $(1) fault, $(2) test, $(3) clock pair, $(4) top (review13_tb or dsp_core_tb)
define review13_mutant_run
$(call review13_sim,$(REVIEW13_RUNS)/mutants/$(2)_on_$(1)@$(3).verdict,$(call review13_kit,$(3)),$(call review13_rtl_mut,$(call review13_kit,$(3)),$(1)),$(4),$(if $(filter dsp_core_tb,$(4)),$(REVIEW13_RELEASE_BENCH),$(REVIEW13_BENCH)),$(2),$(3),$(REVIEW13_CASES),$(REVIEW13_MUT)/$(1)/stamp)
endef

# fault:test:clock pair:top
REVIEW13_MUTANT_RUNS = r1_add_follows_cnt_en:r1_mode_add:a7f:review13_tb \
	r3_hold_in_reset:r3_pins_second:a7s:review13_tb \
	r4_gate_without_reset:r4_reset_sweep:a7f:review13_tb \
	r6_cycles_stop_early:r6_stop:a7f:review13_tb \
	r6_macs_wrap:r6_stop:a7f:review13_tb \
	r7_freeze_count:r7_long_freeze:a7f:review13_tb \
	r7_freeze_count:review13_macs:a7f:dsp_core_tb \
	r8_frozen_not_counted:r8_profile:a7f:review13_tb \
	r11_rev_zero:r11_rev_base:a7f:review13_tb \
	r12_ack_late3:r12_id_after:a7f:review13_tb \
	r12_ack_late6:r12_id_after:a7s:review13_tb

# broken copies that the review tests do not catch, run and kept on record (make
# review13-survivors; each run passes, which is the finding): an acknowledge two
# cfg_clk stages later, and a port that starts without waiting for the acknowledge to
# fall, at the clock pairs where they come nearest to being seen
REVIEW13_SURVIVOR_RUNS = r12_ack_late2:r12_id_after:a7f:review13_tb \
	r12_ack_late2:r12_id_after:a7s:review13_tb \
	r12_start_ignores_ack:r12_id_after:a7s:review13_tb \
	r12_start_ignores_ack:r12_id_after:ihs:review13_tb \
	r12_start_ignores_ack:r11_rev_base:ihs:review13_tb

review13_field = $(word $(2),$(subst :, ,$(1)))
$(foreach run,$(REVIEW13_MUTANT_RUNS) $(REVIEW13_SURVIVOR_RUNS),$(eval $(call review13_mutant_run,$(call review13_field,$(run),1),$(call review13_field,$(run),2),$(call review13_field,$(run),3),$(call review13_field,$(run),4))))

# the release probe against the wrong release's RTL must fail too
$(eval $(call review13_rev_runs,a7f,rel10,r11_rev_rel11,mutants,))
$(eval $(call review13_rev_runs,a7f,rel11,r11_rev_rel10,mutants,$(REVIEW13_REL11)/stamp))
$(eval $(call review13_rev_runs,a7f,rel11,r11_rev_base,mutants,$(REVIEW13_REL11)/stamp))

REVIEW13_MUTANT_VERDICTS = $(foreach run,$(REVIEW13_MUTANT_RUNS),$(REVIEW13_RUNS)/mutants/$(call review13_field,$(run),2)_on_$(call review13_field,$(run),1)@$(call review13_field,$(run),3).verdict) \
	$(REVIEW13_RUNS)/mutants/r11_rev_rel11_on_rel10@a7f.verdict \
	$(REVIEW13_RUNS)/mutants/r11_rev_rel10_on_rel11@a7f.verdict \
	$(REVIEW13_RUNS)/mutants/r11_rev_base_on_rel11@a7f.verdict

review13-mutants: $(REVIEW13_MUTANT_VERDICTS)
	$(PYTHON) r13/review/summary.py --expect fail --out $(REVIEW13_RUNS)/mutants_summary.txt $^

REVIEW13_SURVIVOR_VERDICTS = $(foreach run,$(REVIEW13_SURVIVOR_RUNS),$(REVIEW13_RUNS)/mutants/$(call review13_field,$(run),2)_on_$(call review13_field,$(run),1)@$(call review13_field,$(run),3).verdict)

review13-survivors: $(REVIEW13_SURVIVOR_VERDICTS)
	$(PYTHON) r13/review/summary.py --expect pass --out $(REVIEW13_RUNS)/survivors_summary.txt $^

# the proof: r13/review/proof/proof.mk
include r13/review/proof/proof.mk
