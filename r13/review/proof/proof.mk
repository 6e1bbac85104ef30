# release 1.3 review: the surviving mutant write_beats_reset (design review, 4.6)
# against the base's dsp_cfg_core under the minimum rst_n length (interface 10.5), by
# SymbiYosys (abc pdr, unbounded) on the miter r13/review/proof/wbr_miter.sv.
# Included by r13/review.mk.
#   make review13-proof   every run below, then build/r13/review_proof/summary.txt
# Each run: fault (r13/review/break_rtl.py), assumed minimum run of the retimed reset
# in clk cycles, mode, what it must show, and optionally scanfree (scan_en left free).
# The mutant in both counters and in each alone must be proven at 2 (weaker than every
# length of 10.5, so the proof holds at each) and, as a cross-check, at 8 (shift), 16
# (IHP func) and 34 (ASAP7 func). It must give a counterexample with a reset of one
# cycle (below the rule), and with scan_en left free; a control fault that no reset
# length hides must give one too: these show that the miter sees a difference where
# there is one and that each assumption is needed. A cover run shows that the
# assumptions leave the case itself reachable: a counter write in the cycle that ends
# at the first reset edge, and the mutant's counters differing from the base's.

REVIEW13_PROOF_DIR = r13/review/proof
REVIEW13_PROOF_SECONDS ?= 3600
REVIEW13_PROOFS = wbr_both:2:prove:proven wbr_cycles:2:prove:proven wbr_macs:2:prove:proven \
	wbr_both:8:prove:proven wbr_both:16:prove:proven wbr_both:34:prove:proven \
	wbr_both:2:cover:covered \
	wbr_both:1:prove:counterexample wbr_both:2:prove:counterexample:scanfree \
	control_cycles_reset_one:2:prove:counterexample

# prove: abc pdr (unbounded); cover: smtbmc with yices, to 40 steps
REVIEW13_PROOF_ENGINE_prove = abc pdr
REVIEW13_PROOF_ENGINE_cover = smtbmc yices
REVIEW13_PROOF_DEPTH_prove =
REVIEW13_PROOF_DEPTH_cover = depth 40
REVIEW13_PROOF_DEFINES_ = 
REVIEW13_PROOF_DEFINES_scanfree = -DSCAN_FREE

# the proof reads these files of the copy: its runs are redone only when their content,
# or a proof file, changes (the hash file is rewritten only then)
REVIEW13_PROOF_RTL = $(addprefix $(REVIEW13_SRC)/rtl/,dsp_pkg.sv dsp_sync.sv asap7/dsp_clock_gate.sv \
	asap7/dsp_rev_bit.sv dsp_cfg_core.sv)
REVIEW13_PROOF_FILES = r13/review/break_rtl.py r13/review/proof/proof.mk $(addprefix $(REVIEW13_PROOF_DIR)/,wbr.sby.in \
	wbr_miter.sv cells.sv proof_verdict.py strip_sva.py)

$(REVIEW13_PROOF)/inputs.sha256: $(REVIEW13_SRC)/stamp $(REVIEW13_PROOF_FILES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(REVIEW13_PROOF_RTL) $(REVIEW13_PROOF_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(1) fault, $(2) minimum reset run in clk cycles, $(3) mode, $(4) option, $(5) folder
define review13_proof_rules
$(5)/verdict: $(REVIEW13_PROOF)/inputs.sha256
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$(PYTHON) r13/review/break_rtl.py --fault $(1) --src $(REVIEW13_SRC)/rtl --out $$(@D)/mutant --module-suffix mutant
	$(PYTHON) $(REVIEW13_PROOF_DIR)/strip_sva.py $(REVIEW13_SRC)/rtl/dsp_cfg_core.sv $$(@D)/dsp_cfg_core_gold.sv
	$(PYTHON) $(REVIEW13_PROOF_DIR)/strip_sva.py $$(@D)/mutant/dsp_cfg_core.sv $$(@D)/dsp_cfg_core_mutant.sv
	sed -e 's|@MUTANT@|$(1)|' -e 's|@RESET_MIN@|$(2)|' -e 's|@SRC@|$(abspath $(REVIEW13_SRC))|' \
	  -e 's|@MODE@|$(3)|' -e 's|@ENGINE@|$(REVIEW13_PROOF_ENGINE_$(3))|' -e 's|@DEPTH@|$(REVIEW13_PROOF_DEPTH_$(3))|' \
	  -e 's|@DEFINES@|$(REVIEW13_PROOF_DEFINES_$(4))|' -e 's|@PROOF@|$(abspath $(REVIEW13_PROOF_DIR))|' \
	  -e 's|@MUTANT_FILE@|$$(abspath $$(@D))/dsp_cfg_core_mutant.sv|' \
	  -e 's|@GOLD_FILE@|$$(abspath $$(@D))/dsp_cfg_core_gold.sv|' \
	  $(REVIEW13_PROOF_DIR)/wbr.sby.in > $$(@D)/wbr.sby
	(cd $$(@D) && timeout $(REVIEW13_PROOF_SECONDS) sby -f wbr.sby > sby.log 2>&1); echo $$$$? > $$(@D)/sby.exit
	$(PYTHON) $(REVIEW13_PROOF_DIR)/proof_verdict.py $(3) $$(@D)/sby.log $$(@D)/sby.exit > $$@
	@cat $$@
endef

review13_proof_field = $(word $(2),$(subst :, ,$(1)))
review13_proof_dir = $(REVIEW13_PROOF)/$(call review13_proof_field,$(1),1)_min$(call review13_proof_field,$(1),2)_$(call review13_proof_field,$(1),3)$(addprefix _,$(call review13_proof_field,$(1),5))
$(foreach run,$(REVIEW13_PROOFS),$(eval $(call review13_proof_rules,$(call review13_proof_field,$(run),1),$(call review13_proof_field,$(run),2),$(call review13_proof_field,$(run),3),$(call review13_proof_field,$(run),5),$(call review13_proof_dir,$(run)))))

REVIEW13_PROOF_VERDICTS = $(foreach run,$(REVIEW13_PROOFS),$(call review13_proof_dir,$(run))/verdict)

review13-proof: $(REVIEW13_PROOF_VERDICTS) $(REVIEW13_PROOF_DIR)/proof_summary.py
	$(PYTHON) $(REVIEW13_PROOF_DIR)/proof_summary.py --out $(REVIEW13_PROOF)/summary.txt \
	  $(foreach run,$(REVIEW13_PROOFS),$(call review13_proof_field,$(run),4):$(call review13_proof_dir,$(run))/verdict)
