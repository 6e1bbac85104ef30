# release 1.3, metal-only change: the routing step and its checks (Architecture plan,
# section 9; design review DR-13, DR-15). From the base's routed DEF and a copy of it
# whose connections the change edited, with the list of touched nets:
#   touched.txt        the list, checked against the edits (splice_def.py plan)
#   routed.def         the scratch session (route_change.tcl): every other net special
#                      wiring, the touched nets routed on the layers under the held masks;
#                      route_report.txt tells the nets, lengths by layer, violations
#   dsp_core.def       the base's DEF with the routed nets' entries spliced in, every other
#                      line the base's byte for byte (splice_def.py splice, then compare)
#   held_layers.txt    the held masks' shapes of the base and the result, equal
#   check/             the result read back: design rules, antennas, wiring, none worse
#                      than the base's (check_base/) and none on a routed net
#   dsp_core.gds       the result streamed as the flow streams its stages
# Use, with the base of the kit and a folder of the change's own:
#   $(eval $(call r13_route_rules,KIT,BASE_DEF,EDITED_DEF,TOUCHED_LIST,FOLDER,ENVIRONMENT))
# ENVIRONMENT is optional: words put before the route, such as DIODE_NETS="net1 net2".
# Or for one run from the command line:
#   make r13-route R13_ROUTE_KIT=ihp R13_ROUTE_BASE=... R13_ROUTE_EDITED=... \
#     R13_ROUTE_TOUCHED=... R13_ROUTE_DIR=build/r13m/ihp/route
# Each step stops make on a fault (exit 1) or on an input it cannot judge (exit 2).

R13_ROUTE_SCRIPTS = r13/flow/route_change.tcl r13/flow/route_check.tcl r13/flow/splice_def.py r13/flow/held_layers.py

define r13_route_rules
$(5)/touched.txt: $(2) $(3) $(4) r13/flow/splice_def.py
	@mkdir -p $(5)
	$$(PYTHON) r13/flow/splice_def.py plan --base $(2) --edited $(3) --touched $(4) --out $$@ \
	  > $(5)/plan.log 2>&1 || (cat $(5)/plan.log; exit 1)

# the route writes its reports and routed.def also when it fails; route.ok marks a pass
$(5)/route.ok: $(5)/touched.txt $(3) r13/flow/route_change.tcl $(FLOW_LIBRARY) flow/$(1)/setup.tcl
	@rm -f $$@
	KIT=$(1) DEF=$(3) TOUCHED=$(5)/touched.txt RESULTS=$(5) REPORTS=$(5) $(6) \
	$$(LAYOUT_RUN) r13/flow/route_change.tcl > $(5)/route.log 2>&1 \
	  || (tail -n 30 $(5)/route.log; exit 1)
	touch $$@

$(5)/dsp_core.def: $(5)/route.ok $(2) $(3) r13/flow/splice_def.py
	$$(PYTHON) r13/flow/splice_def.py splice --base $(2) --edited $(3) --routed $(5)/routed.def \
	  --nets $(5)/routed_nets.txt --out $$@.new > $(5)/splice.log 2>&1 || (cat $(5)/splice.log; exit 1)
	$$(PYTHON) r13/flow/splice_def.py compare --base $(2) --result $$@.new --nets $(5)/routed_nets.txt \
	  > $(5)/compare.txt 2>&1 || (cat $(5)/compare.txt; exit 1)
	mv $$@.new $$@

$(5)/held_layers.txt: $(5)/dsp_core.def $(2) r13/flow/held_layers.py
	$$(PYTHON) r13/flow/held_layers.py --kit $(1) --lef $(firstword $(LEFS_$(1))) --base $(2) \
	  --result $(5)/dsp_core.def --nets $(5)/routed_nets.txt --report $$@.new > $(5)/held_layers.log 2>&1 \
	  || (tail -n 30 $(5)/held_layers.log; exit 1)
	mv $$@.new $$@

# the read-back checks write their reports also when they fail; check.ok marks a pass
$(5)/check_base/check.ok: $(2) $(5)/route.ok r13/flow/route_check.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	KIT=$(1) DEF=$(2) NETS=$(5)/routed_nets.txt REPORTS=$$(@D) RESULTS=$$(@D) \
	$$(LAYOUT_RUN) r13/flow/route_check.tcl > $$(@D)/check.log 2>&1 || (tail -n 20 $$(@D)/check.log; exit 1)
	touch $$@

$(5)/check/check.ok: $(5)/dsp_core.def $(5)/check_base/check.ok r13/flow/route_check.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	KIT=$(1) DEF=$(5)/dsp_core.def NETS=$(5)/routed_nets.txt BASE_CHECK=$(5)/check_base/check_report.txt \
	REPORTS=$$(@D) RESULTS=$$(@D) \
	$$(LAYOUT_RUN) r13/flow/route_check.tcl > $$(@D)/check.log 2>&1 || (tail -n 20 $$(@D)/check.log; exit 1)
	touch $$@

# streamed as the flow's gds_rules stream a stage's DEF
$(5)/dsp_core.gds: $(5)/dsp_core.def flow/stages/gds.py
	LYT=$(LYT_$(1)) LEFS="$(LEFS_$(1))" CELL_GDS="$(CELL_GDS_$(1))" DEF=$(5)/dsp_core.def GDS=$$@ \
	klayout -zz -r flow/stages/gds.py > $(5)/gds.log 2>&1 || (tail -n 5 $(5)/gds.log; exit 1)

$(5)/done: $(5)/held_layers.txt $(5)/check/check.ok $(5)/dsp_core.gds
	touch $$@
endef

# one run named on the command line
ifneq ($(R13_ROUTE_DIR),)
$(eval $(call r13_route_rules,$(R13_ROUTE_KIT),$(R13_ROUTE_BASE),$(R13_ROUTE_EDITED),$(R13_ROUTE_TOUCHED),$(R13_ROUTE_DIR),$(R13_ROUTE_ENV)))
r13-route: $(R13_ROUTE_DIR)/done
else
r13-route:
	@echo "r13-route: give R13_ROUTE_KIT, R13_ROUTE_BASE, R13_ROUTE_EDITED, R13_ROUTE_TOUCHED and R13_ROUTE_DIR"; exit 2
endif
.PHONY: r13-route
