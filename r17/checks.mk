# release 1.7: the project's own checks on the three routed levels laid out again with the
# register port's reset mend, besides release 1.0's (make own-checks-final: scan flush,
# loops at every corner, SLVT share) and release 1.2's (make grade-own-checks), which read
# the same build folders:
#   make r17-equivalence-<kit>  eqcheck of the ECO stage's netlist against the level's
#                               RTL (build/r17/base/src), asap7 and ihp
#   make r17-reset-x-<kit>      four-state run of the ECO stage's netlist from an unknown
#                               state through both resets, asap7 and ihp
#   make r17-gatesim-<level>    the level's bench on the ECO stage's netlist, zero delay,
#                               from an unknown state: every run of the design file, the
#                               REV case and the reset-cut case, seeds 1 and 2
#                               (r14/checks/gate_bench.py); level asap7, ihp or fast
#   make r17-own-checks         all of the above and the two releases' own checks, each run
#                               to its end (make -k)
# None of these targets runs the layout. Logs: build/checks/<kit>/*_eco, build/r17/gatesim.

R17_CHECK_THREADS ?= 4
R17_GATESIM_SEEDS ?= 1 2
R17_KITS = asap7 ihp

.PHONY: r17-own-checks $(foreach kit,$(R17_KITS),r17-equivalence-$(kit) r17-reset-x-$(kit)) \
	r17-gatesim-asap7 r17-gatesim-ihp r17-gatesim-fast

# the routed netlist against the mended RTL (the design file's list), as CI's placed check
r17-equivalence-asap7 r17-equivalence-ihp: r17-equivalence-%: $(R17_BASE_SRC)/stamp
	$(MAKE) equivalence-place KIT=$* EQ_PLACE_NETLIST=$(BUILD)/$*/eco/dsp_core.v \
	  EQ_PLACE_DIR=$(BUILD)/checks/$*/eqcheck_eco CHECK_THREADS=$(R17_CHECK_THREADS)

# both resets from an unknown state on the routed netlist (tools/checks.mk)
r17-reset-x-asap7 r17-reset-x-ihp: r17-reset-x-%:
	$(MAKE) reset-x KIT=$* RESET_NETLIST=$(BUILD)/$*/eco/dsp_core.v RESET_DIR=$(BUILD)/checks/$*/reset_x_eco

# the bench on the routed netlist, with the kit's cell models as the release's own checks
# copy them (make check-models: ASAP7's LVT and SLVT names and its taps, fillers and
# decaps as modules without ports; IHP's models as shipped)
R17_GATESIM_DESIGN_asap7 = designs/dsp_core_asap7.json
R17_GATESIM_DESIGN_ihp = designs/dsp_core_ihp.json
R17_GATESIM_DESIGN_fast = designs/dsp_core_asap7_fast.json
R17_GATESIM_NETLIST_asap7 = $(BUILD)/asap7/eco/dsp_core.v
R17_GATESIM_NETLIST_ihp = $(BUILD)/ihp/eco/dsp_core.v
R17_GATESIM_NETLIST_fast = $(BUILD)/asap7_fast/eco/dsp_core.v
R17_GATESIM_MODELS_asap7 = asap7
R17_GATESIM_MODELS_ihp = ihp
R17_GATESIM_MODELS_fast = asap7

r17-gatesim-asap7 r17-gatesim-ihp r17-gatesim-fast: r17-gatesim-%: r17-src
	@test -f $(R17_GATESIM_NETLIST_$*) || (echo "r17-gatesim-$*: $(R17_GATESIM_NETLIST_$*) is missing"; exit 1)
	$(MAKE) check-models KIT=$(R17_GATESIM_MODELS_$*)
	rm -rf $(R17)/gatesim/$*
	$(PYTHON) r14/checks/gate_bench.py --design $(R17_GATESIM_DESIGN_$*) --netlist $(R17_GATESIM_NETLIST_$*) \
	  --models $(CHECKS_BUILD)/models/$(R17_GATESIM_MODELS_$*) --out $(R17)/gatesim/$* --test rev --test reset_cut \
	  --threads $(R17_CHECK_THREADS) $(foreach seed,$(R17_GATESIM_SEEDS),--seed $(seed))

# every own check of the three levels, each run to its end
r17-own-checks:
	$(MAKE) -k own-checks-final grade-own-checks $(foreach kit,$(R17_KITS),r17-equivalence-$(kit) r17-reset-x-$(kit)) \
	  r17-gatesim-asap7 r17-gatesim-ihp r17-gatesim-fast

# small copies of the three layouts' pictures (the ECO stage, drawn by the layout's make)
# for the documents, as make doc-images writes release 1.0's
.PHONY: r17-doc-images
r17-doc-images:
	mkdir -p doc/images
	for level in asap7 ihp asap7_fast; do \
	  picture=$(BUILD)/$$level/eco/dsp_core.png; \
	  if [ ! -f $$picture ]; then echo "r17-doc-images: $$picture is missing"; exit 1; fi; \
	  convert $$picture -resize $(DOC_IMAGE_WIDTH)x -colors 16 -strip doc/images/$${level}_r17.png || exit 1; \
	done
