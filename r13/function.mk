# release 1.3: the function's patched copies (Architecture plan, section 9). The
# released RTL, bench and model are left as they are: release 1.1's patches, then the
# base's (REV), are applied to a copy in build/r13/src; the metal-only change's patches
# (XERR, REV 0x11) are applied on top of that in build/r13/change_src.
#   make r13-src          the base's copy
#   make r13-change-src   the change's copy

R13 = $(BUILD)/r13
R13_SRC = $(R13)/src
R13_CHANGE_SRC = $(R13)/change_src
# the base: release 1.1's patches, the base's RTL (REV, r13/rtl.patch), then its bench,
# model and case generator (REV in the model's ID word, the rev check, r13/tb.patch)
R13_PATCHES = $(ECO1_PATCHES) r13/rtl.patch r13/tb.patch
# the change: the base's patches, then XERR and REV 0x11 in the RTL (r13/change_rtl.patch)
# and in the model, bench and case generator (r13/change_tb.patch)
R13_CHANGE_PATCHES = $(R13_PATCHES) r13/change_rtl.patch r13/change_tb.patch

.PHONY: r13-src r13-change-src

# a copy: the released RTL, bench and model, then the patches in order, then the bench's
# case files from the patched generator. The hash file changes only when the content of
# an input does, so that a new checkout of the same files does not rebuild it
define r13_src_rules
$(1)/inputs.sha256: $(2) $(ECO1_SRC_INPUTS) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; sha256sum $(2) $(ECO1_SRC_INPUTS) > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(1)/stamp: $(1)/inputs.sha256
	rm -rf $(1)/rtl $(1)/tb $(1)/model $(1)/tests
	mkdir -p $(1)/tests
	cp -r rtl tb model $(1)/
	for patch in $(2); do \
	  patch -p1 --no-backup-if-mismatch -d $(1) < $$$$patch || exit 1; \
	done
	cd $(1) && $$(PYTHON) tb/gen_vectors.py > gen_vectors.log
	touch $$@
endef

$(eval $(call r13_src_rules,$(R13_SRC),$(R13_PATCHES)))
$(eval $(call r13_src_rules,$(R13_CHANGE_SRC),$(R13_CHANGE_PATCHES)))

r13-src: $(R13_SRC)/stamp
r13-change-src: $(R13_CHANGE_SRC)/stamp

# ---------------------------------------------------------------------------------------
# release 1.3's function checks in RTL simulation (poppy, four-state, the kits' own cell
# models for the clock gates and tie cells that the RTL instantiates). Each run is judged
# as sign-off's bench check judges it: exit 0, last line BENCH PASS, no BENCH FAIL.
#   make r13-bench          the base's bench on the base's RTL, every run of its design
#                           files plus the REV case, both kits
#   make r13-change-bench   the change's bench on the change's RTL, the same, both kits
#   make r13-rev-releases   REV on each release's RTL: 0x00 in releases 1.0, 1.1 and 1.2,
#                           0x10 in the base, 0x11 in the change; and the same case with a
#                           wrong REV stated, which must fail
#   make r13-mutants        one-line mutants of the change's XERR and REV logic against the
#                           change's bench (ASAP7 RTL), each killed or listed
#   make r13-model-tests    the locked model tests and the release 1.3 model tests on the
#                           patched models of both copies
#   make r13-function       all of the above (about 2 minutes at 4 threads, with both
#                           copies up to date; each copy's case files take 15 s more)
# Logs: build/r13/function_base, function_change, function_rev, function_mutants,
# function_models (the cell model copies).

R13_FUNCTION_THREADS ?= 4
R13_MODELS = $(R13)/function_models
R13_RUN_BENCH = $(PYTHON) r13/function/run_bench.py --threads $(R13_FUNCTION_THREADS)
R13_CELL_MODELS_asap7 = $(foreach family,$(ASAP7_MODEL_FAMILIES),$(R13_MODELS)/asap7/$(family).v)
R13_CELL_MODELS_ihp = $(R13_MODELS)/ihp/sg13g2_stdcell.v

.PHONY: r13-function r13-function-models r13-bench r13-change-bench r13-rev-releases \
	r13-mutants r13-model-tests

# the kits' cell models, copied at run time outside the repository: ASAP7 ships RVT
# models only, whose LVT cells have the same functions under other names
$(R13_MODELS)/asap7/%.v: $(ASAP7_MODEL_DIR)/asap7sc7p5t_%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(R13_MODELS)/ihp/sg13g2_stdcell.v: $(IHP_MODEL)
	mkdir -p $(@D)
	cp $< $@

r13-function-models: $(R13_CELL_MODELS_asap7) $(R13_CELL_MODELS_ihp)

# the design's twelve runs and the REV case, on each kit's RTL files
r13-bench: r13-src r13-function-models
	rm -rf $(R13)/function_base
	$(R13_RUN_BENCH) --design designs/dsp_core_asap7_r13.json --models $(R13_MODELS)/asap7 \
	  --design-runs --test rev --out $(R13)/function_base/asap7
	$(R13_RUN_BENCH) --design designs/dsp_core_ihp_r13.json --models $(R13_MODELS)/ihp \
	  --design-runs --test rev --out $(R13)/function_base/ihp

r13-change-bench: r13-change-src r13-function-models
	rm -rf $(R13)/function_change
	$(R13_RUN_BENCH) --design designs/dsp_core_asap7_r13m.json --models $(R13_MODELS)/asap7 \
	  --design-runs --test rev --out $(R13)/function_change/asap7
	$(R13_RUN_BENCH) --design designs/dsp_core_ihp_r13m.json --models $(R13_MODELS)/ihp \
	  --design-runs --test rev --out $(R13)/function_change/ihp
	@echo "the change's XERR cases on the base's RTL, which has no XERR: the run must fail"
	$(R13_RUN_BENCH) --design designs/dsp_core_asap7_r13m.json --models $(R13_MODELS)/asap7 \
	  --rtl-from $(R13_SRC) --test xread --expect fail --out $(R13)/function_change/asap7_base_rtl

# REV by release, with the base's bench and its REV case (build/r13/src/tests/cases/rev.txt,
# whose records the bench checks against +rev when it is given): release 1.0 (rtl/),
# release 1.1 (the ECO's copy build/eco1/src), release 1.2 (the speed grade, release 1.1's
# copy on ASAP7 only), the base and the change. Then a wrong REV stated for release 1.0 and
# for the base: those runs must fail
R13_REV = $(R13)/function_rev
R13_REV_BENCH = --bench-from $(R13_SRC) --test rev

# release 1.1's copy is read, not built here: make eco1-src first (CI's step eco1_src);
# a missing file fails the run. The design files of releases 1.0 and 1.2 name release
# 1.7's mended copies: their released RTL is read from rtl/ and release 1.1's copy
# (--rtl-from)
r13-rev-releases: r13-src r13-change-src r13-function-models
	rm -rf $(R13_REV)
	$(R13_RUN_BENCH) --design designs/dsp_core_asap7.json --rtl-from . --models $(R13_MODELS)/asap7 $(R13_REV_BENCH) \
	  --plusargs +rev=00 --out $(R13_REV)/release10_asap7
	$(R13_RUN_BENCH) --design designs/dsp_core_ihp.json --rtl-from . --models $(R13_MODELS)/ihp $(R13_REV_BENCH) \
	  --plusargs +rev=00 --out $(R13_REV)/release10_ihp
	$(R13_RUN_BENCH) --design designs/dsp_core_asap7_eco1.json --models $(R13_MODELS)/asap7 $(R13_REV_BENCH) \
	  --plusargs +rev=00 --out $(R13_REV)/release11_asap7
	$(R13_RUN_BENCH) --design designs/dsp_core_ihp_eco1.json --models $(R13_MODELS)/ihp $(R13_REV_BENCH) \
	  --plusargs +rev=00 --out $(R13_REV)/release11_ihp
	$(R13_RUN_BENCH) --design designs/dsp_core_asap7_fast.json --rtl-from $(ECO1_SRC) --models $(R13_MODELS)/asap7 $(R13_REV_BENCH) \
	  --plusargs +rev=00 --out $(R13_REV)/release12_asap7
	$(R13_RUN_BENCH) --design designs/dsp_core_asap7_r13.json --models $(R13_MODELS)/asap7 $(R13_REV_BENCH) \
	  --plusargs +rev=10 --out $(R13_REV)/base_asap7
	$(R13_RUN_BENCH) --design designs/dsp_core_ihp_r13.json --models $(R13_MODELS)/ihp $(R13_REV_BENCH) \
	  --plusargs +rev=10 --out $(R13_REV)/base_ihp
	$(R13_RUN_BENCH) --design designs/dsp_core_asap7_r13m.json --models $(R13_MODELS)/asap7 $(R13_REV_BENCH) \
	  --plusargs +rev=11 --out $(R13_REV)/change_asap7
	$(R13_RUN_BENCH) --design designs/dsp_core_ihp_r13m.json --models $(R13_MODELS)/ihp $(R13_REV_BENCH) \
	  --plusargs +rev=11 --out $(R13_REV)/change_ihp
	$(R13_RUN_BENCH) --design designs/dsp_core_asap7.json --rtl-from . --models $(R13_MODELS)/asap7 $(R13_REV_BENCH) \
	  --plusargs +rev=10 --expect fail --out $(R13_REV)/wrong_release10_asap7
	$(R13_RUN_BENCH) --design designs/dsp_core_asap7_r13.json --models $(R13_MODELS)/asap7 $(R13_REV_BENCH) \
	  --plusargs +rev=11 --expect fail --out $(R13_REV)/wrong_base_asap7
	$(R13_RUN_BENCH) --design designs/dsp_core_ihp_r13m.json --models $(R13_MODELS)/ihp $(R13_REV_BENCH) \
	  --plusargs +rev=10 --expect fail --out $(R13_REV)/wrong_change_ihp
	cat $(R13_REV)/*/summary.txt

# mutants of the change's RTL (r13/function/mutants.txt), on a copy each, against the
# change's bench on ASAP7's RTL files
r13-mutants: r13-change-src r13-function-models
	$(PYTHON) r13/function/mutants.py --list r13/function/mutants.txt --src $(R13_CHANGE_SRC) \
	  --design designs/dsp_core_asap7_r13m.json --models $(R13_MODELS)/asap7 \
	  --threads $(R13_FUNCTION_THREADS) --out $(R13)/function_mutants

# the locked model tests on each patched model, then the release 1.3 model tests
r13-model-tests: r13-src r13-change-src
	cd $(R13_SRC) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model/tests
	cd $(R13_CHANGE_SRC) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model/tests
	R13_MODEL=$(R13_SRC)/model PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider r13/function/test_model_base.py
	R13_MODEL=$(R13_CHANGE_SRC)/model PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider r13/function/test_model_change.py

# each part runs to its end, and the target fails if one did
r13-function:
	$(MAKE) -k r13-model-tests r13-bench r13-change-bench r13-rev-releases r13-mutants
