# release 1.3: sign-off of the metal-only change (levels dsp_core_asap7_r13m and
# dsp_core_ihp_r13m), the project's own checks on the routed change, and its hand-off
# views, checked and compared with release 1.0's. Included from r13/r13.mk after
# r13/change.mk, r13/route.mk and r13/signoff.mk, whose variables and targets it reads.
#   make r13m-signoff            the change (make r13-change), then for each kit in turn
#                                its sign-off and every part below, each run to its end
#                                and each failure reported (make -k)
#   make r13m-signoff-<kit>      the same for one kit, without building the change
#   make r13m-own-checks-<kit>   the own checks on the routed change
#   make r13m-handoff-<kit>      the hand-off views, written and checked by handoff.mk
#   make r13m-compare-views-<kit> the views against release 1.0's
# The routed change is a DEF (build/r13m/<kit>/route/dsp_core.def, which sign-off
# reads); its final stage (r13/flow/change_final.tcl) writes the database, netlist and
# extracted wires beside a copy of it in build/r13m/<kit>_r13/eco, laid out as a flow
# stage is, so that handoff.mk and the checks read it as they read the base's ECO stage.

R13M_FINAL = $(R13M)/$(1)_r13/eco
r13m_config = signoff/dsp_core_$(1)_r13m.toml
r13m_signoff_report = $(BUILD)/signoff/dsp_core_$(1)_r13m/report.json
r13m_drop_report = $(or $(R13M_DROP_REPORT_$(1)),$(call r13m_signoff_report,$(1)))
r13m_checks = $(CHECKS_BUILD)/$(1)_r13m

# the change's flow constraints: the base's (release 1.1's flow constraints), then the
# change's crossing into the spare flop that holds XERR (r13/change/<kit>.sdc)
$(R13M)/asap7/flow.sdc $(R13M)/ihp/flow.sdc: $(R13M)/%/flow.sdc: $(ECO1)/%/flow.sdc r13/change/%.sdc
	mkdir -p $(@D)
	cat $^ > $@

# the final stage of the change, from its routed DEF
define r13m_final_rules
$(call R13M_FINAL,$(1))/dsp_core.odb: $(R13M)/$(1)/route/done $(R13M)/$(1)/flow.sdc r13/flow/change_final.tcl
	rm -rf $(call R13M_FINAL,$(1))
	mkdir -p $(call R13M_FINAL,$(1))
	cp $(R13M)/$(1)/route/dsp_core.def $(R13M)/$(1)/route/dsp_core.gds $(call R13M_FINAL,$(1))/
	KIT=$(1)_r13 DEF=$(call R13M_FINAL,$(1))/dsp_core.def SDC=$(R13M)/$(1)/flow.sdc \
	REPORTS=$(call R13M_FINAL,$(1)) RESULTS=$(call R13M_FINAL,$(1)) \
	$$(LAYOUT_RUN) r13/flow/change_final.tcl > $(call R13M_FINAL,$(1))/stage.log 2>&1 \
	  || (tail -n 20 $(call R13M_FINAL,$(1))/stage.log; exit 1)
	cat $(call R13M_FINAL,$(1))/timing.txt
endef
$(foreach kit,$(KITS),$(eval $(call r13m_final_rules,$(kit))))

.PHONY: r13m-final r13m-signoff
r13m-final: $(foreach kit,$(KITS),$(call R13M_FINAL,$(kit))/dsp_core.odb)

r13m-signoff: r13-change r13m-final
	status=0; \
	for kit in $(KITS); do \
	  $(MAKE) r13m-signoff-$$kit || status=1; \
	done; \
	exit $$status

define r13m_signoff_rules
.PHONY: r13m-signoff-$(1) r13m-signoff-level-$(1) r13m-own-checks-$(1) r13m-spare-check-$(1) \
	r13m-rev-check-$(1) r13m-flush-$(1) r13m-reset-$(1) r13m-loops-$(1) r13m-drop-$(1) \
	r13m-equivalence-$(1) r13m-masks-$(1) r13m-handoff-$(1) r13m-compare-views-$(1)

r13m-signoff-$(1):
	$$(MAKE) -k r13m-signoff-level-$(1) r13m-own-checks-$(1) r13m-handoff-$(1) r13m-compare-views-$(1)

r13m-signoff-level-$(1):
	signoff run $(call r13m_config,$(1)) -j 8 $$(R13_SIGNOFF_FLAGS)

# ---- the own checks, each a target of its own (make -k runs all). The change's bench on
# the routed netlist and the pass-through in two cycles are sign-off's gatesim check (the
# design file's bench, build/r13/change_src/tb); the frozen check and the equivalence
# with the resynthesised change are sign-off's frozen and equiv checks
r13m-own-checks-$(1): r13m-spare-check-$(1) r13m-rev-check-$(1) r13m-flush-$(1) r13m-reset-$(1) \
	r13m-loops-$(1) r13m-drop-$(1) r13m-equivalence-$(1) r13m-masks-$(1) $(if $(filter asap7,$(1)),r13m-slvt)

# the spare check on the change: every spare in its place with the plan's mix, each pin
# that the change's table connects on the table's net, every other spare pin tied or open
# as in the base, the dont_touch flags of the edit's database (the routed change is a
# DEF, which holds no dont_touch; routing changes no cell); the island that the change
# uses is no longer whole, and the registers that it leaves beyond the reach of a whole
# island are listed as a finding
r13m-spare-check-$(1): $(call R13M_FINAL,$(1))/dsp_core.odb
	mkdir -p $(call r13m_checks,$(1))
	ODB=$(R13M)/$(1)/edit/dsp_core.odb OUT=$(call r13m_checks,$(1))/dont_touch.txt PATTERN='spare_*' \
	$$(LAYOUT_RUN) r13/checks/dont_touch_dump.tcl > $(call r13m_checks,$(1))/dont_touch.log 2>&1 \
	  || (tail -n 5 $(call r13m_checks,$(1))/dont_touch.log; exit 1)
	$$(PYTHON) checks/spare_cells.py --kit $(1) --plan flow/$(1)_r13/spares.plan \
	  --record $$(BUILD)/$(1)_r13/place/spares.txt --def $(call R13M_FINAL,$(1))/dsp_core.def \
	  --dont-touch $(call r13m_checks,$(1))/dont_touch.txt $$(foreach lef,$$(R13_CHECK_LEFS_$(1)),--lef $$(lef)) \
	  --used r13/change/$(1)_map.tsv > $(call r13m_checks,$(1))/spare_cells.txt; \
	  status=$$$$?; cat $(call r13m_checks,$(1))/spare_cells.txt; exit $$$$status

# the REV check on the change: 16 ties, eight nets, REV 0x11
r13m-rev-check-$(1): $(call R13M_FINAL,$(1))/dsp_core.odb
	mkdir -p $(call r13m_checks,$(1))
	$$(PYTHON) checks/rev_ties.py --kit $(1) --netlist $(call R13M_FINAL,$(1))/dsp_core.v \
	  --def $(call R13M_FINAL,$(1))/dsp_core.def $$(foreach lef,$$(R13_CHECK_LEFS_$(1)),--lef $$(lef)) \
	  --expect 0x11 --bound $$(R13_REV_BOUND_$(1)) --bound-to $$(R13_REV_BOUND_TO) \
	  > $(call r13m_checks,$(1))/rev_ties.txt; \
	  status=$$$$?; cat $(call r13m_checks,$(1))/rev_ties.txt; exit $$$$status

# scan shift through all sixteen chains of the routed change, with the base's chain
# report (the change keeps every chain: the spare flop that holds XERR stays on its
# chain); the unused spare flops are named after their ties, the used one as used
r13m-flush-$(1): $(call R13M_FINAL,$(1))/dsp_core.odb
	mkdir -p $(call r13m_checks,$(1))/scan_flush
	status=0; \
	$$(PYTHON) checks/spare_registers.py --kit $(1) --netlist $(call R13M_FINAL,$(1))/dsp_core.v \
	  --spares $$(BUILD)/$(1)_r13/place/spares.txt --chains $$(BUILD)/$(1)_r13/place/scan_chains.txt \
	  --used $$$$(cut -f3 r13/change/$(1)_map.tsv | grep -m1 '_flop') \
	  --report $(call r13m_checks,$(1))/scan_flush/spares.txt || status=1; \
	$$(MAKE) scan-flush KIT=$(1) FLUSH_NETLIST=$(call R13M_FINAL,$(1))/dsp_core.v \
	  FLUSH_REPORT=$$(BUILD)/$(1)_r13/place/scan_chains.txt FLUSH_DIR=$(call r13m_checks,$(1))/scan_flush || status=1; \
	exit $$$$status

# four-state run of the routed change from an unknown state through both resets, at the
# kit's clock
r13m-reset-$(1): $(call R13M_FINAL,$(1))/dsp_core.odb
	$$(MAKE) reset-x KIT=$(1) RESET_NETLIST=$(call R13M_FINAL,$(1))/dsp_core.v \
	  RESET_DIR=$(call r13m_checks,$(1))/reset_x FUNC_CLK_NS_$(1)=$$(R13_CLK_NS_$(1))

# loop slack at every corner, on the change's extracted wires and constraints
r13m-loops-$(1): $(call R13M_FINAL,$(1))/dsp_core.odb $(R13M)/$(1)/flow.sdc
	mkdir -p $(call r13m_checks,$(1))/loops
	$$(PYTHON) checks/loop_corners.py --kit $(1) --def $(call R13M_FINAL,$(1))/dsp_core.def \
	  --sdc $(R13M)/$(1)/flow.sdc --spef $(call R13M_FINAL,$(1))/dsp_core.spef --propagated \
	  --work $(call r13m_checks,$(1))/loops --threads 4

# the drop of each rail within the level's limit (the limits' ir_drop_pct of its
# configuration, read by r13/checks/drop_limit.py: 3% on ASAP7, 2% on IHP; until release
# 1.5, 3% on both), from the level's sign-off report, which must be newer than the routed
# change; R13M_DROP_REPORT_<kit> may name another run's report.json
r13m-drop-$(1):
	@test -f $(call r13m_drop_report,$(1)) && test $(call r13m_drop_report,$(1)) -nt $(R13M)/$(1)/route/dsp_core.def \
	  || (echo "r13m-drop-$(1): $(call r13m_drop_report,$(1)) is missing or older than the routed change:" \
	    "run make r13m-signoff-level-$(1)"; exit 1)
	limit=$$$$($$(PYTHON) r13/checks/drop_limit.py $(call r13m_config,$(1))) || exit 2; \
	echo "r13m-drop-$(1): each rail against the limit of $(call r13m_config,$(1)), $$$$limit %"; \
	$$(PYTHON) checks/drop_per_rail.py $(call r13m_drop_report,$(1)) --bound VDD=$$$$limit --bound VSS=$$$$limit

# the routed change's netlist against the change's RTL (eqcheck, with the change's
# synthesis stages as hints and their ladder naming XERR's spare flop: r13/change.mk)
r13m-equivalence-$(1): $(call R13M_FINAL,$(1))/dsp_core.odb
	$$(MAKE) r13-change-equivalence-run R13M_KIT=$(1) R13M_EQ_NETLIST=$(call R13M_FINAL,$(1))/dsp_core.v \
	  R13M_EQ_MAP=r13/change/$(1)_map.tsv R13M_EQ_DIR=$(call r13m_checks,$(1))

# the masks that the change altered, layer by layer against the base's GDS: only the
# layers below the held masks may differ (r13/flow/mask_diff.py)
r13m-masks-$(1): $(R13M)/$(1)/route/done r13/flow/mask_diff.py
	mkdir -p $(call r13m_checks,$(1))
	BASE=$$(BUILD)/$(1)_r13/eco/dsp_core.gds RESULT=$(R13M)/$(1)/route/dsp_core.gds \
	MAP=$$(R13M_LAYER_MAP_$(1)) ALLOWED="$$(R13M_ALLOWED_LAYERS_$(1))" \
	REPORT=$(call r13m_checks,$(1))/masks.txt \
	klayout -zz -r r13/flow/mask_diff.py > $(call r13m_checks,$(1))/masks.log 2>&1 \
	  || (tail -n 30 $(call r13m_checks,$(1))/masks.log; exit 1)
	grep -E "^(changed layers|mask_diff)" $(call r13m_checks,$(1))/masks.txt

# ---- the hand-off views, by handoff.mk from the change's final stage (kit name
# <kit>_r13 in build/r13m), with the change's constraints
r13m-handoff-$(1): $(call R13M_FINAL,$(1))/dsp_core.odb $(R13M)/$(1)/flow.sdc
	$$(MAKE) handoff check-handoff $$(call r13m_handoff_vars,$(1))

r13m-compare-views-$(1): checks/compare_views.py
	$$(PYTHON) checks/compare_views.py --kit $(1)_r13m --old $$(BUILD)/$(1)/handoff \
	  --new $(R13M)/$(1)_r13/handoff --corners slow fast \
	  --report $(R13M)/$(1)_r13/handoff/compare_views.txt > $(R13M)/$(1)_r13/handoff/compare_views.log \
	  || (tail -n 20 $(R13M)/$(1)_r13/handoff/compare_views.log; exit 1)
	grep -v "^  " $(R13M)/$(1)_r13/handoff/compare_views.txt
endef
$(foreach kit,$(KITS),$(eval $(call r13m_signoff_rules,$(kit))))

# the change's pin table is the base's (the change moves no pin): check-handoff compares
# the GDS with the committed table of the base
r13m_handoff_vars = HANDOFF_KITS=$(1)_r13 HANDOFF_BUILD=$(R13M) \
	LAYOUT_RUN="$(R13_HANDOFF_RUN)" HANDOFF_SCRIPTS="$(HANDOFF_SCRIPTS) r13/flow/run_joint_off.sh" \
	HANDOFF_SDC_$(1)_r13=$(R13M)/$(1)/flow.sdc \
	HANDOFF_LYT_$(1)_r13=$(HANDOFF_LYT_$(1)) \
	HANDOFF_TYPICAL_LIBS_$(1)_r13="$(HANDOFF_TYPICAL_LIBS_$(1))" \
	HANDOFF_CHECK=$(R13M)/$(1)_r13/handoff_check

r13m-slvt:
	$(PYTHON) checks/slvt_share.py $(call R13M_FINAL,asap7)/dsp_core.v
.PHONY: r13m-slvt

# the layer maps that name the GDS layers, and the layers that a change may alter: the
# routing layers and cuts below the held masks (Architecture plan, section 9)
R13M_LAYER_MAP_asap7 = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
R13M_LAYER_MAP_ihp = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
R13M_ALLOWED_LAYERS_asap7 = M1 M2 M3 M4 V0 V1 V2 V3
R13M_ALLOWED_LAYERS_ihp = Metal1 Metal2 Metal3 Metal4 Cont Via1 Via2 Via3
