# release 1.1: the counter change as an ECO on the release 1.0 databases of both kits.
# The released RTL, bench, constraints and flow are left as they are: the patches here
# are applied to a copy in build/eco1/src, which is synthesised, and the changed cones of
# that netlist are copied into each kit's release 1.0 ECO-stage database.
#   make eco1-layout    both kits: release 1.0 first, then the ECO, its GDS and picture
#   make eco1-signoff   sign-off of both ECO levels, the own checks on their netlists, then
#                       the release 1.1 hand-off views, checked and compared with 1.0's

ECO1 = $(BUILD)/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = eco/rtl.patch eco/tb.patch
ECO1_SCRIPTS = eco/flow/cone.tcl eco/flow/apply.tcl eco/flow/edit.tcl eco/flow/hand.tcl eco/flow/chains.tcl \
	eco/flow/targets.tcl eco/flow/settings.tcl

.PHONY: eco1-src eco1-layout eco1-signoff eco1-own-checks eco1-synth-asap7 eco1-synth-ihp

# the patched copy: the released RTL, bench and model, the patches, then the bench's
# case files from the patched generator. Its hash file changes only when the content of
# an input does, so that a new checkout of the same files does not rebuild it
ECO1_SRC_INPUTS = $(ECO1_PATCHES) $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/* model/*.py))

$(ECO1_SRC)/inputs.sha256: $(ECO1_SRC_INPUTS) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(ECO1_SRC_INPUTS) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO1_SRC)/stamp: $(ECO1_SRC)/inputs.sha256
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_SRC)/tests
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	cd $(ECO1_SRC) && $(PYTHON) tb/gen_vectors.py > gen_vectors.log
	touch $@

eco1-src: $(ECO1_SRC)/stamp

# the flow's constraints of the ECO: the release's, then the ECO's additions
$(ECO1)/%/flow.sdc: constraints/%/flow.sdc eco/constraints/%.sdc
	mkdir -p $(@D)
	cat constraints/$*/flow.sdc eco/constraints/$*.sdc > $@

# synthesis of the patched RTL, with the release's script and constraints
# synthesis reads the ECO's flow constraints with its own margins appended
$(ECO1)/%/synth.sdc: $(ECO1)/%/flow.sdc eco/constraints/%_synth.sdc
	cat $(ECO1)/$*/flow.sdc eco/constraints/$*_synth.sdc > $@

eco1-synth-asap7 eco1-synth-ihp: eco1-synth-%: $(ECO1_SRC)/stamp $(ECO1)/%/synth.sdc
	$(MAKE) synth KIT=$* SYNTH_DIR=$(ECO1)/$*/synth DESIGN_JSON=designs/dsp_core_$*_eco1.json \
	  SYNTH_SDC=$(ECO1)/$*/synth.sdc

# the ECO of one kit: the plan from the patched netlist, then the plan applied to the
# release database; redone when the content of an input changes
define eco1_rules
$(ECO1)/$(1)/eco/inputs.sha256: $(ECO1)/$(1)/synth/dsp_core.v $(BUILD)/$(1)/eco/dsp_core.def \
		$(BUILD)/$(1)/place/scan_chains.txt $(ECO1)/$(1)/flow.sdc $(ECO1_SCRIPTS) $(FLOW_LIBRARY) \
		flow/$(1)/setup.tcl FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@$$(LAYOUT_TOOL_VERSION) >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO1)/$(1)/eco/dsp_core.odb: $(ECO1)/$(1)/eco/inputs.sha256 $(BUILD)/$(1)/eco/dsp_core.odb
	KIT=$(1) ECO_NETLIST=$(ECO1)/$(1)/synth/dsp_core.v ECO_PLAN=$(ECO1)/$(1)/eco/plan.tcl \
	REPORTS=$(ECO1)/$(1)/eco RESULTS=$(ECO1)/$(1)/eco \
	$$(LAYOUT_RUN) eco/flow/cone.tcl > $(ECO1)/$(1)/eco/cone.log 2>&1 \
	  || (tail -n 20 $(ECO1)/$(1)/eco/cone.log; exit 1)
	KIT=$(1) PREVIOUS=$(BUILD)/$(1)/eco/dsp_core.odb SDC=$(ECO1)/$(1)/flow.sdc \
	ECO_PLAN=$(ECO1)/$(1)/eco/plan.tcl \
	CHAINS_IN=$(BUILD)/$(1)/place/scan_chains.txt CHAINS_OUT=$(ECO1)/$(1)/eco/scan_chains.txt \
	REPORTS=$(ECO1)/$(1)/eco RESULTS=$(ECO1)/$(1)/eco \
	$$(LAYOUT_RUN) eco/flow/apply.tcl > $(ECO1)/$(1)/eco/stage.log 2>&1 \
	  || (tail -n 20 $(ECO1)/$(1)/eco/stage.log; exit 1)
	$(PYTHON) eco/frozen_table.py --kit $(1) --report $(ECO1)/$(1)/eco/eco_report.txt \
	  --out $(ECO1)/$(1)/eco/frozen.toml

$(ECO1)/$(1)/eco/dsp_core.gds: $(ECO1)/$(1)/eco/dsp_core.odb flow/stages/gds.py
	LYT=$(LYT_$(1)) LEFS="$(LEFS_$(1))" CELL_GDS="$(CELL_GDS_$(1))" DEF=$(ECO1)/$(1)/eco/dsp_core.def GDS=$$@ \
	klayout -zz -r flow/stages/gds.py > $(ECO1)/$(1)/eco/gds.log 2>&1 || (tail -n 5 $(ECO1)/$(1)/eco/gds.log; exit 1)

$(ECO1)/$(1)/eco/dsp_core.png: $(ECO1)/$(1)/eco/dsp_core.odb flow/stages/image.py
	LYT=$(LYT_$(1)) LEFS="$(LEFS_$(1))" DEF=$(ECO1)/$(1)/eco/dsp_core.def IMAGE=$$@ SCALE=$(SCALE_$(1)) \
	klayout -zz -r flow/stages/image.py > $(ECO1)/$(1)/eco/image.log 2>&1 || (tail -n 5 $(ECO1)/$(1)/eco/image.log; exit 1)

# synthesis first, in a make of its own (its netlist's rule is the synthesis makefile's,
# for that folder), then the ECO
eco1-$(1): $(ECO1_SRC)/stamp $(BUILD)/$(1)/eco/dsp_core.odb
	$(MAKE) eco1-synth-$(1)
	$(MAKE) $(ECO1)/$(1)/eco/dsp_core.gds $(ECO1)/$(1)/eco/dsp_core.png
.PHONY: eco1-$(1)
endef

$(foreach kit,$(KITS),$(eval $(call eco1_rules,$(kit))))

eco1-layout: $(foreach kit,$(KITS),eco1-$(kit))

# sign-off of each ECO level, one at a time, then the project's own checks on the ECO
# netlists: scan flush through all sixteen chains, loop slack at every corner, the SLVT
# share, and equivalence with the patched RTL
eco1-signoff: eco1-layout
	$(MAKE) -k eco1-signoff-levels eco1-handoff eco1-compare-views eco1-own-checks

# sign-off of each ECO level: make -k above runs both and the rest when one fails
.PHONY: eco1-signoff-levels eco1-signoff-asap7 eco1-signoff-ihp
eco1-signoff-levels: eco1-signoff-asap7 eco1-signoff-ihp
eco1-signoff-asap7 eco1-signoff-ihp: eco1-signoff-%:
	signoff run signoff/dsp_core_$*_eco1.toml -j 8

# each check is a target of its own, so that make -k runs all and reports each failure
ECO1_OWN_CHECKS = eco1-flush-asap7 eco1-flush-ihp eco1-loops-asap7 eco1-loops-ihp eco1-slvt eco1-drop \
	eco1-equivalence-asap7 eco1-equivalence-ihp
.PHONY: eco1-own-checks $(ECO1_OWN_CHECKS)
eco1-own-checks: $(ECO1_OWN_CHECKS)

eco1-flush-asap7 eco1-flush-ihp: eco1-flush-%:
	$(MAKE) scan-flush KIT=$* FLUSH_NETLIST=$(ECO1)/$*/eco/dsp_core.v \
	  FLUSH_REPORT=$(ECO1)/$*/eco/scan_chains.txt FLUSH_DIR=$(CHECKS_BUILD)/$*/scan_flush_eco1

eco1-loops-asap7 eco1-loops-ihp: eco1-loops-%:
	$(MAKE) eco1-loop-corners KIT=$*

eco1-slvt:
	$(PYTHON) checks/slvt_share.py $(ECO1)/asap7/eco/dsp_core.v

eco1-equivalence-asap7 eco1-equivalence-ihp: eco1-equivalence-%:
	$(MAKE) eco1-equivalence KIT=$*

# loop slack of the ECO layout at every corner, on its extracted wires and its constraints
eco1-loop-corners:
	mkdir -p $(CHECKS_BUILD)/$(KIT)/loops_eco1
	$(PYTHON) checks/loop_corners.py --kit $(KIT) \
		--def $(ECO1)/$(KIT)/eco/dsp_core.def \
		--sdc $(ECO1)/$(KIT)/flow.sdc \
		--spef $(ECO1)/$(KIT)/eco/dsp_core.spef --propagated \
		--work $(CHECKS_BUILD)/$(KIT)/loops_eco1 --threads 4

# the ECO netlist against the patched RTL, by the project's equivalence step. Its hints
# are the patched synthesis's stages, but for the ladder: the ECO keeps release 1.0's
# counter registers, whose instance names carry another tag of the synthesis
# ($_SDFF_PP0_ for $_SDFFE_PP0P_), and a ladder that names instances the netlist lacks
# does not serve. Without it eqcheck's own search found no relation between the
# registers on ASAP7, where every register holds the complement of its RTL value (QN);
# on IHP (Q) it found one. The hints folder holds a copy of the stages whose ladder
# eco/eqcheck_map.py writes with the ECO netlist's instance names; it refuses unless
# every register pairs one to one. The step reads only the stages of its SYNTH_DIR,
# so that folder stands in for the synthesis folder there
ECO1_EQ_HINTS = $(CHECKS_BUILD)/$(KIT)/eqcheck_eco1_hints

.PHONY: eco1-equivalence eco1-equivalence-hints
eco1-equivalence-hints:
	rm -rf $(ECO1_EQ_HINTS)
	mkdir -p $(ECO1_EQ_HINTS)
	cp -r $(ECO1)/$(KIT)/synth/stages $(ECO1_EQ_HINTS)/stages
	$(PYTHON) eco/eqcheck_map.py --ladder $(ECO1)/$(KIT)/synth/stages/ladder.txt \
	  --netlist $(ECO1)/$(KIT)/eco/dsp_core.v --out $(ECO1_EQ_HINTS)/stages/ladder.txt \
	  --record $(ECO1_EQ_HINTS)/register_map.tsv

eco1-equivalence: eco1-equivalence-hints
	$(MAKE) equivalence-place KIT=$(KIT) DESIGN_JSON=designs/dsp_core_$(KIT)_eco1.json \
	  SYNTH_DIR=$(ECO1_EQ_HINTS) EQ_PLACE_NETLIST=$(ECO1)/$(KIT)/eco/dsp_core.v \
	  EQ_PLACE_DIR=$(CHECKS_BUILD)/$(KIT)/eqcheck_eco1

# the [frozen] tables of the sign-off configurations, written from the ECO's reports; the
# configurations' [[rebuilt]] entries compare the committed tables with those just built
.PHONY: eco1-frozen-tables
eco1-frozen-tables:
	cp $(ECO1)/asap7/eco/frozen.toml signoff/dsp_core_asap7_eco1.frozen.toml
	cp $(ECO1)/ihp/eco/frozen.toml signoff/dsp_core_ihp_eco1.frozen.toml

# the static drop of each rail no worse than release 1.0's as the release records it
# (README, targets and results, run release-1.0: ASAP7 VDD 0.82%, VSS 1.19%; IHP VDD 0.668%,
# VSS 0.575%), read from the ECO levels' sign-off reports and compared at those digits;
# sign-off's own goal bounds only the worse rail. Sign-off's report gives more digits
# (ASAP7 VSS 1.1864%): the run record of the ECO gives both
.PHONY: eco1-drop
eco1-drop:
	$(PYTHON) checks/drop_per_rail.py $(BUILD)/signoff/dsp_core_asap7_eco1/report.json \
	  --bound VDD=0.82 --bound VSS=1.19
	$(PYTHON) checks/drop_per_rail.py $(BUILD)/signoff/dsp_core_ihp_eco1/report.json \
	  --bound VDD=0.668 --bound VSS=0.575

# the release 1.1 hand-off views of both kits, written and checked by the release's
# handoff.mk from the ECO databases: the overrides move every input of the views (the
# ECO stage's files in build/eco1/<kit>/eco, the ECO's flow constraints) and every output
# (build/eco1/<kit>/handoff, the checks' scratch in build/eco1/handoff_check). The views
# do not run the layout: make eco1-layout first. check-handoff compares the GDS's pins
# with the committed pin tables of release 1.0 (doc/integration_pins_<kit>.rst), so that
# it passes only where the pins are those of release 1.0. The integration tables'
# targets of handoff.mk (integration-tables) are not run here: they write into doc/ and
# name build/<kit> as their source, which no variable redirects
.PHONY: eco1-handoff eco1-compare-views
ECO1_HANDOFF = HANDOFF_BUILD=$(ECO1) \
	HANDOFF_SDC_asap7=$(ECO1)/asap7/flow.sdc \
	HANDOFF_SDC_ihp=$(ECO1)/ihp/flow.sdc \
	HANDOFF_CHECK=$(ECO1)/handoff_check

eco1-handoff:
	$(MAKE) handoff check-handoff $(ECO1_HANDOFF)

# release 1.0's views of each kit against those of release 1.1 (checks/compare_views.py):
# the abstract and its pin order must be the same, the timing models' moved arcs are
# reported; the report is build/eco1/<kit>/handoff/compare_views.txt
define eco1_compare_rules
eco1-compare-views-$(1): checks/compare_views.py checks/handoff_lef.py checks/liberty_file.py checks/pin_order.py
	$(PYTHON) checks/compare_views.py --kit $(1) --old $(BUILD)/$(1)/handoff --new $(ECO1)/$(1)/handoff \
	  --corners slow fast --report $(ECO1)/$(1)/handoff/compare_views.txt > $(ECO1)/$(1)/handoff/compare_views.log \
	  || (tail -n 20 $(ECO1)/$(1)/handoff/compare_views.log; exit 1)
	grep -v "^  " $(ECO1)/$(1)/handoff/compare_views.txt
.PHONY: eco1-compare-views-$(1)
endef

$(foreach kit,$(KITS),$(eval $(call eco1_compare_rules,$(kit))))

eco1-compare-views: $(foreach kit,$(KITS),eco1-compare-views-$(kit))
