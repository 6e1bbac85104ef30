# release 1.3: sign-off of the ECO-ready base (levels dsp_core_asap7_r13 and
# dsp_core_ihp_r13), the project's own checks on its routed netlist, and its hand-off
# views, checked and compared with release 1.0's, as release 1.2 does for its grade in
# grade/signoff.mk. Included from r13/r13.mk, whose variables it reads (R13_SRC,
# SDC_<kit>_r13); the spare and REV checks are the targets of r13/checks.mk, which must
# be included as well.
#   make r13-signoff             the layout (make r13-layout), then for each base in turn
#                                its sign-off and every part below, each run to its end
#                                and each failure reported (make -k)
#   make r13-signoff-<kit>       the same for one base, without the layout
#   make r13-signoff-level-<kit> sign-off of the level
#   make r13-own-checks-<kit>    the own checks on the ECO stage's netlist, DEF and SPEF
#   make r13-handoff-<kit>       the hand-off views, written and checked by handoff.mk
#   make r13-compare-views-<kit> the views against release 1.0's
#   make r13-pin-table-<kit>     the base's pin table of the integration notes, from its
#                                routed DEF
# <kit> is asap7 or ihp. None of these targets runs the layout but r13-signoff.
#
# The scan chains, the scan flush, the four-state reset and the equivalence step read the
# netlist of the stage given as STAGE, as r13/checks.mk's spare and REV checks do (eco,
# the signed-off layout, unless told otherwise; CI gives STAGE=place); the other checks
# read the ECO stage's files alone.

R13_KITS = asap7 ihp
R13_OWN_STAGE = $(or $(STAGE),eco)
r13_build = $(BUILD)/$(1)_r13
r13_checks = $(CHECKS_BUILD)/$(1)_r13
r13_netlist = $(BUILD)/$(1)_r13/$(R13_OWN_STAGE)/dsp_core.v
r13_config = signoff/dsp_core_$(1)_r13.toml
r13_signoff_report = $(BUILD)/signoff/dsp_core_$(1)_r13/report.json

# the flow's records of the placement stage, which no later stage changes: the spare cells
# (r13/flow/spares.tcl) and the scan chains, stitched after the spares are placed
r13_spares = $(BUILD)/$(1)_r13/place/spares.txt
r13_chains = $(BUILD)/$(1)_r13/place/scan_chains.txt

# each kit's core clock period in ns (983.04 | 196.608 MHz), as its limits give it; the
# functional period of the reset run, which tools/checks.mk keys by kit
R13_CLK_NS_asap7 = 1.01725
R13_CLK_NS_ihp = 5.08626

.PHONY: r13-signoff $(foreach kit,$(R13_KITS),r13-signoff-$(kit) r13-signoff-level-$(kit))

# one base after the other, each to its end, so that one sign-off runs at a time and a
# failure of the first base leaves the second judged
r13-signoff: r13-layout
	status=0; \
	for kit in $(R13_KITS); do \
	  $(MAKE) r13-signoff-$$kit || status=1; \
	done; \
	exit $$status

$(foreach kit,$(R13_KITS),r13-signoff-$(kit)): r13-signoff-%:
	$(MAKE) -k r13-signoff-level-$* r13-own-checks-$* r13-handoff-$* r13-compare-views-$*

# R13_SIGNOFF_FLAGS adds flags to each level's run: the release run gives --release, so
# that the level is judged at the release bars in its one run
R13_SIGNOFF_FLAGS ?=
$(foreach kit,$(R13_KITS),r13-signoff-level-$(kit)): r13-signoff-level-%:
	signoff run $(call r13_config,$*) -j 8 $(R13_SIGNOFF_FLAGS)

# ---- the own checks ------------------------------------------------------------------
# each a target of its own, so that make -k runs all and reports each failure. The pass-
# through in exactly two cycles and the base's bench on the gate netlist are sign-off's
# gatesim check (the design file's bench, build/r13/src/tb), and are not repeated here.
# The spare check and the REV check are r13/checks.mk's
R13_OWN_CHECKS_asap7 = r13-scan-chains-asap7 r13-flush-asap7 r13-reset-asap7 r13-loops-asap7 r13-slvt \
	r13-drop-asap7 r13-equivalence-asap7 r13-spare-check-asap7 r13-rev-check-asap7 r13-pins-equal-asap7
R13_OWN_CHECKS_ihp = r13-scan-chains-ihp r13-flush-ihp r13-reset-ihp r13-loops-ihp \
	r13-drop-ihp r13-equivalence-ihp r13-spare-check-ihp r13-rev-check-ihp r13-pins-equal-ihp

.PHONY: $(foreach kit,$(R13_KITS),r13-own-checks-$(kit) r13-scan-chains-$(kit) r13-flush-$(kit) \
	r13-reset-$(kit) r13-loops-$(kit) r13-drop-$(kit) r13-equivalence-$(kit) r13-pins-equal-$(kit)) r13-slvt
r13-own-checks-asap7: $(R13_OWN_CHECKS_asap7)
r13-own-checks-ihp: $(R13_OWN_CHECKS_ihp)

# the chains of the netlist: checks/scan_chains.py, as the release runs it on the placed
# netlist (every scan flop on one of the sixteen chains, clocked from clk or cfg_clk as its
# chain is, enabled by scan_en; the chains balanced and equal to the flow's report; no
# chain ending on a synchroniser), with the base's RTL for the synchronisers. It counts
# the spare flops among the scan flops and names none; checks/spare_registers.py then
# names each, after checking its tie, its clock, that nothing but the chain reads it and
# that the report holds it once, and fails on any other register that nothing reads.
# Both run, and either failing fails the target
$(foreach kit,$(R13_KITS),r13-scan-chains-$(kit)): r13-scan-chains-%: $(R13_SRC)/stamp
	mkdir -p $(call r13_checks,$*)
	status=0; \
	$(PYTHON) checks/scan_chains.py $(call r13_netlist,$*) --kit $* --rtl $(R13_SRC)/rtl \
	  --report $(call r13_chains,$*) || status=1; \
	$(PYTHON) checks/spare_registers.py --kit $* --netlist $(call r13_netlist,$*) \
	  --spares $(call r13_spares,$*) --chains $(call r13_chains,$*) \
	  --report $(call r13_checks,$*)/spares_chains_$(R13_OWN_STAGE).txt || status=1; \
	exit $$status

# scan shift through all sixteen chains of the netlist, with the release's bench, from the
# chain report of the placement stage; the spare flops are named first, each on its
# chain and place in that report (the report the flush reads its lengths from), so that
# the pass says they were shifted through. scan_chains.py (above) holds the netlist's
# chains equal to the report. Both run, and either failing fails the target
$(foreach kit,$(R13_KITS),r13-flush-$(kit)): r13-flush-%:
	mkdir -p $(call r13_checks,$*)/scan_flush_$(R13_OWN_STAGE)
	status=0; \
	$(PYTHON) checks/spare_registers.py --kit $* --netlist $(call r13_netlist,$*) \
	  --spares $(call r13_spares,$*) --chains $(call r13_chains,$*) \
	  --report $(call r13_checks,$*)/scan_flush_$(R13_OWN_STAGE)/spares.txt || status=1; \
	$(MAKE) scan-flush KIT=$* FLUSH_NETLIST=$(call r13_netlist,$*) FLUSH_REPORT=$(call r13_chains,$*) \
	  FLUSH_DIR=$(call r13_checks,$*)/scan_flush_$(R13_OWN_STAGE) || status=1; \
	exit $$status

# four-state run of the netlist from an unknown state through both resets, at the kit's
# clock. With a netlist the run reads rtl/dsp_pkg.sv and tb/reset_x_tb.sv of the release:
# the patches of releases 1.1 and 1.3 (eco/*.patch, r13/rtl.patch, r13/tb.patch) change
# neither
$(foreach kit,$(R13_KITS),r13-reset-$(kit)): r13-reset-%:
	$(MAKE) reset-x KIT=$* RESET_NETLIST=$(call r13_netlist,$*) \
	  RESET_DIR=$(call r13_checks,$*)/reset_x_$(R13_OWN_STAGE) FUNC_CLK_NS_$*=$(R13_CLK_NS_$*)

# loop slack at every corner, on the routed layout's extracted wires and the base's
# constraints (release 1.1's, SDC_<kit>_r13 of r13/r13.mk), with the clocks through the
# built tree
$(foreach kit,$(R13_KITS),r13-loops-$(kit)): r13-loops-%: $(SDC_asap7_r13) $(SDC_ihp_r13)
	mkdir -p $(call r13_checks,$*)/loops_eco
	$(PYTHON) checks/loop_corners.py --kit $* \
		--def $(call r13_build,$*)/eco/dsp_core.def \
		--sdc $(SDC_$*_r13) \
		--spef $(call r13_build,$*)/eco/dsp_core.spef --propagated \
		--work $(call r13_checks,$*)/loops_eco --threads 4

# the SLVT share of the routed ASAP7 netlist under the specification's cap
r13-slvt:
	$(PYTHON) checks/slvt_share.py $(call r13_build,asap7)/eco/dsp_core.v

# the static drop of each rail within the level's limit, read from the level's sign-off
# report; sign-off's own limit bounds only the worse rail. The limit is the limits'
# ir_drop_pct of the level's configuration and the files it includes, read by
# r13/checks/drop_limit.py: 3% on ASAP7, 2% on IHP (until release 1.5 this check bounded
# both kits at 3%, the ASAP7 limit). As in grade/signoff.mk, the bound is written with six
# decimals, so that drop_per_rail.py compares the figure as sign-off prints it, and the
# report must be newer than the routed DEF, so that an earlier run's figures are not read.
# R13_DROP_REPORT_<kit> may name another run's report.json (an --only ir run into a
# folder of its own)
r13_drop_report = $(or $(R13_DROP_REPORT_$(1)),$(call r13_signoff_report,$(1)))
$(foreach kit,$(R13_KITS),r13-drop-$(kit)): r13-drop-%:
	@test -f $(call r13_drop_report,$*) && test $(call r13_drop_report,$*) -nt $(call r13_build,$*)/eco/dsp_core.def \
	  || (echo "r13-drop-$*: $(call r13_drop_report,$*) is missing or older than $(call r13_build,$*)/eco/dsp_core.def:" \
	    "run make r13-signoff-level-$*"; exit 1)
	limit=$$($(PYTHON) r13/checks/drop_limit.py $(call r13_config,$*)) || exit 2; \
	echo "r13-drop-$*: each rail against the limit of $(call r13_config,$*), $$limit %"; \
	$(PYTHON) checks/drop_per_rail.py $(call r13_drop_report,$*) --bound VDD=$$limit --bound VSS=$$limit

# the netlist against the base's RTL (build/r13/src), by the project's equivalence step
# with the base's synthesis stages as hints. The step proves the spare flops as free
# registers that no compare point sees (scan_en is held at 0) and names none, and the
# register ladder of the hints does not name them; so checks/spare_registers.py runs
# first on the same netlist: the ladder must name every register but the spares, one to
# one, and no spare, and each spare must be tied by a spare tie of its island and read by
# nothing but the scan path. Both run, and either failing fails the target
$(foreach kit,$(R13_KITS),r13-equivalence-$(kit)): r13-equivalence-%: $(R13_SRC)/stamp
	mkdir -p $(call r13_checks,$*)
	status=0; \
	$(PYTHON) checks/spare_registers.py --kit $* --netlist $(call r13_netlist,$*) \
	  --spares $(call r13_spares,$*) --ladder $(call r13_build,$*)/synth/stages/ladder.txt \
	  --report $(call r13_checks,$*)/spares_eqcheck_$(R13_OWN_STAGE).txt || status=1; \
	$(MAKE) equivalence-place KIT=$* DESIGN_JSON=designs/dsp_core_$*_r13.json \
	  SYNTH_DIR=$(call r13_build,$*)/synth EQ_PLACE_NETLIST=$(call r13_netlist,$*) \
	  EQ_PLACE_DIR=$(call r13_checks,$*)/eqcheck_$(R13_OWN_STAGE) || status=1; \
	exit $$status

# ---- the hand-off views --------------------------------------------------------------
# written and checked by the release's handoff.mk, for the kit names asap7_r13 and
# ihp_r13: its rules read flow/<kit>_r13/setup.tcl and the ECO stage's files in
# build/<kit>_r13/eco, and write build/<kit>_r13/handoff. handoff.mk expands the kit's
# technology, typical libraries and constraints when it is read, before this file: they
# reach its make on the command line. The base's setup is the release's, so its typical
# libraries are the release's: the five LVT TT libraries on ASAP7, the typical library on
# IHP. R13_HANDOFF_BUILD moves the folder that handoff.mk reads the eco stage from and
# writes the views to (a scratch folder with a link to the ECO stage, for trials)
R13_HANDOFF_BUILD ?= $(BUILD)
# the views' layout sessions (abstract, constraints, timing models) run with the timer's
# joint switching of a gate's inputs off, as sign-off's timer times them: with laypnr's
# default the ASAP7 base's slow model read 6.3 to 7.7 ps more pessimistic than the block
# at three ports (r13/flow/run_joint_off.sh; run record "Release 1.3", section 1.6)
R13_HANDOFF_RUN = r13/flow/run_joint_off.sh $(LAYOUT_RUN)
R13_TYPICAL_LIB_COUNT_asap7 = 5
R13_TYPICAL_LIB_COUNT_ihp = 1
r13_handoff_vars = HANDOFF_KITS=$(1)_r13 HANDOFF_BUILD=$(R13_HANDOFF_BUILD) \
	LAYOUT_RUN="$(R13_HANDOFF_RUN)" HANDOFF_SCRIPTS="$(HANDOFF_SCRIPTS) r13/flow/run_joint_off.sh" \
	HANDOFF_SDC_$(1)_r13=$(SDC_$(1)_r13) \
	HANDOFF_LYT_$(1)_r13=$(HANDOFF_LYT_$(1)) \
	HANDOFF_TYPICAL_LIBS_$(1)_r13="$(HANDOFF_TYPICAL_LIBS_$(1))" \
	HANDOFF_CHECK=$(R13_HANDOFF_BUILD)/$(1)_r13/handoff_check

# the base's pin tables (doc/integration_pins_<kit>_r13.rst), which check-handoff compares
# with the GDS and the LEF; each must equal release 1.0's (r13-pins-equal-<kit>)
r13_pin_table = doc/integration_pins_$(1)_r13.rst
r13_release_pin_table = doc/integration_pins_$(1).rst

.PHONY: $(foreach kit,$(R13_KITS),r13-handoff-$(kit) r13-compare-views-$(kit) r13-pin-table-$(kit))

# the views do not run the layout: make r13-layout first. The pin table is written when it
# is missing; a committed one is kept, so that check-handoff compares the GDS with it
define r13_handoff_rules
r13-handoff-$(1): $(call r13_pin_table,$(1)) $(SDC_$(1)_r13)
	@test $$(words $$(HANDOFF_TYPICAL_LIBS_$(1))) -eq $$(R13_TYPICAL_LIB_COUNT_$(1)) \
	  || (echo "r13-handoff-$(1): $$(words $$(HANDOFF_TYPICAL_LIBS_$(1))) typical libraries found," \
	    "$$(R13_TYPICAL_LIB_COUNT_$(1)) expected"; exit 1)
	$$(MAKE) handoff check-handoff $$(call r13_handoff_vars,$(1))

# the table from the base's routed DEF, by handoff.mk's pin-table rule; give
# HANDOFF_RUN="name" when it is written from a recorded run
r13-pin-table-$(1):
	$$(MAKE) pin-table-$(1)_r13 $$(call r13_handoff_vars,$(1))

$(call r13_pin_table,$(1)):
	$$(MAKE) r13-pin-table-$(1)

# the base's pins equal release 1.0's: the two tables compared apart from their header
# lines (checks/pin_tables_equal.py)
r13-pins-equal-$(1): $(call r13_pin_table,$(1)) checks/pin_tables_equal.py
	$$(PYTHON) checks/pin_tables_equal.py $(call r13_release_pin_table,$(1)) $(call r13_pin_table,$(1))

# release 1.0's views of the kit against the base's (checks/compare_views.py): the
# abstract and its pin order must be the same, the timing models' moved arcs are
# reported. Its --kit names the views in the report only
r13-compare-views-$(1): checks/compare_views.py checks/handoff_lef.py checks/liberty_file.py checks/pin_order.py
	$$(PYTHON) checks/compare_views.py --kit $(1)_r13 --old $$(BUILD)/$(1)/handoff \
	  --new $$(R13_HANDOFF_BUILD)/$(1)_r13/handoff --corners slow fast \
	  --report $$(R13_HANDOFF_BUILD)/$(1)_r13/handoff/compare_views.txt \
	  > $$(R13_HANDOFF_BUILD)/$(1)_r13/handoff/compare_views.log \
	  || (tail -n 20 $$(R13_HANDOFF_BUILD)/$(1)_r13/handoff/compare_views.log; exit 1)
	grep -v "^  " $$(R13_HANDOFF_BUILD)/$(1)_r13/handoff/compare_views.txt
endef
$(foreach kit,$(R13_KITS),$(eval $(call r13_handoff_rules,$(kit))))
