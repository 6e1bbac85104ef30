# release 1.2: sign-off of the ASAP7 speed grade (level dsp_core_asap7_fast), the project's
# own checks on its routed netlist, and its hand-off views, checked and compared with
# release 1.0's, as release 1.1 does in eco/eco.mk. Included at the end of grade/grade.mk,
# whose variables (GRADE, GRADE_BUILD, SDC_asap7_fast) it reads.
#   make grade-signoff       the layout (make grade-layout), then every part below, each run
#                            to its end and each failure reported (make -k)
#   make grade-signoff-level sign-off of the level
#   make grade-own-checks    the own checks on the ECO stage's netlist, DEF and SPEF
#   make grade-handoff       the hand-off views, written and checked by handoff.mk
#   make grade-compare-views the views against release 1.0's
#   make grade-pin-table     the grade's pin table of the integration notes, from its routed DEF
# None of these targets runs the layout but grade-signoff.

GRADE_ECO = $(GRADE_BUILD)/eco
GRADE_CHECKS = $(CHECKS_BUILD)/$(GRADE)
GRADE_SIGNOFF_CONFIG = signoff/dsp_core_$(GRADE).toml
GRADE_SIGNOFF_REPORT = $(BUILD)/signoff/dsp_core_$(GRADE)/report.json

# the grade's core clock period in ns, as its limits give it (1,105.92 MHz); the
# functional period of the reset run, which tools/checks.mk keys by kit
GRADE_CLK_NS = 0.90422

.PHONY: grade-signoff grade-signoff-level

grade-signoff: grade-layout
	$(MAKE) -k grade-signoff-level grade-own-checks grade-handoff grade-compare-views

# GRADE_SIGNOFF_FLAGS: further options of the run, such as --release or --record
GRADE_SIGNOFF_FLAGS ?=
grade-signoff-level:
	signoff run $(GRADE_SIGNOFF_CONFIG) -j 8 $(GRADE_SIGNOFF_FLAGS)

# ---- the own checks ------------------------------------------------------------------
# each a target of its own, so that make -k runs all and reports each failure. The pass-
# through in exactly two cycles and the locked bench on the gate netlist are sign-off's
# gatesim check, and are not repeated here
GRADE_OWN_CHECKS = grade-flush grade-reset grade-loops grade-slvt grade-slvt-units grade-drop \
	grade-equivalence grade-pins-equal r18-overflow-asap7-fast r18-drop-asap7-fast
.PHONY: grade-own-checks $(GRADE_OWN_CHECKS)
grade-own-checks: $(GRADE_OWN_CHECKS)

# scan shift through all sixteen chains of the routed netlist; the chains are stitched by
# the placement stage, which writes their report, and no later stage changes them
grade-flush:
	$(MAKE) scan-flush KIT=asap7 FLUSH_NETLIST=$(GRADE_ECO)/dsp_core.v \
	  FLUSH_REPORT=$(GRADE_BUILD)/place/scan_chains.txt FLUSH_DIR=$(GRADE_CHECKS)/scan_flush_eco

# four-state run of the routed netlist from an unknown state through both resets, at the
# grade's clock. With a netlist the run reads rtl/dsp_pkg.sv and tb/reset_x_tb.sv of the
# release: the patches of release 1.1 (eco/rtl.patch, eco/tb.patch) change neither
grade-reset:
	$(MAKE) reset-x KIT=asap7 RESET_NETLIST=$(GRADE_ECO)/dsp_core.v RESET_DIR=$(GRADE_CHECKS)/reset_x_eco \
	  FUNC_CLK_NS_asap7=$(GRADE_CLK_NS)

# loop slack at every corner, on the routed layout's extracted wires and the grade's
# constraints, with the clocks through the built tree
grade-loops:
	mkdir -p $(GRADE_CHECKS)/loops_eco
	$(PYTHON) checks/loop_corners.py --kit asap7 \
		--def $(GRADE_ECO)/dsp_core.def \
		--sdc $(SDC_$(GRADE)) \
		--spef $(GRADE_ECO)/dsp_core.spef --propagated \
		--work $(GRADE_CHECKS)/loops_eco --threads 4

# the SLVT share of the routed netlist under the specification's cap, and the share of
# each unit, written beside the netlist
grade-slvt:
	$(PYTHON) checks/slvt_share.py $(GRADE_ECO)/dsp_core.v

grade-slvt-units:
	$(PYTHON) checks/slvt_units.py $(GRADE_ECO)/dsp_core.v --out $(GRADE_ECO)/slvt_units.txt

# the static drop of each rail within the specification's 3% (the limits' ir_drop_pct),
# read from the level's sign-off report; sign-off's own limit bounds only the worse rail.
# drop_per_rail.py rounds the figure to the bound's decimals before it compares, so the
# bound is written to six decimals, more than sign-off's figures carry (up to five), and
# the figure is compared as sign-off prints it: a bound written as 3 would pass up to
# 3.4999%. The report must be newer than the routed DEF, so that an earlier run's
# figures are not read
GRADE_DROP_BOUND = 3.000000
grade-drop:
	@test -f $(GRADE_SIGNOFF_REPORT) && test $(GRADE_SIGNOFF_REPORT) -nt $(GRADE_ECO)/dsp_core.def \
	  || (echo "grade-drop: $(GRADE_SIGNOFF_REPORT) is missing or older than $(GRADE_ECO)/dsp_core.def: run make grade-signoff-level"; exit 1)
	$(PYTHON) checks/drop_per_rail.py $(GRADE_SIGNOFF_REPORT) --bound VDD=$(GRADE_DROP_BOUND) --bound VSS=$(GRADE_DROP_BOUND)

# the routed netlist against the patched RTL, by the project's equivalence step. Its list
# of cells without logic (EQ_IGNORED_asap7) holds the low Vt taps, fill and decaps only:
# the grade's setup places low Vt taps and fill, and the Vt passes swap only cells on
# timing paths. The first line fails where a super-low Vt tap, filler or decap is found
# (grep exits 0) or the netlist cannot be read (grep exits 2)
GRADE_SLVT_PHYSICAL = ^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_SL[[:space:]]
grade-equivalence: $(BUILD)/r17/fast/src/stamp
	@status=0; grep -E "$(GRADE_SLVT_PHYSICAL)" $(GRADE_ECO)/dsp_core.v || status=$$?; \
	  test $$status -eq 1 || (echo "grade-equivalence: super-low Vt physical cells in $(GRADE_ECO)/dsp_core.v," \
	    "which EQ_IGNORED_asap7 does not list, or the netlist cannot be read (grep exit $$status)"; exit 1)
	$(MAKE) equivalence-place KIT=asap7 DESIGN_JSON=designs/dsp_core_$(GRADE).json \
	  SYNTH_DIR=$(GRADE_BUILD)/synth EQ_PLACE_NETLIST=$(GRADE_ECO)/dsp_core.v \
	  EQ_PLACE_DIR=$(GRADE_CHECKS)/eqcheck_eco

# ---- the hand-off views --------------------------------------------------------------
# written and checked by the release's handoff.mk, for the kit name asap7_fast: its
# rules read flow/asap7_fast/setup.tcl (the slow and fast libraries, LVT and SLVT) and
# the ECO stage's files in build/asap7_fast/eco, and write build/asap7_fast/handoff.
# handoff.mk expands the kit's technology, typical libraries and constraints when it is
# read, before this file: they reach its make on the command line. The typical corner's
# libraries are the LVT and SLVT TT libraries of the five families, ten files
HANDOFF_LYT_$(GRADE) = $(HANDOFF_LYT_asap7)
HANDOFF_TYPICAL_LIBS_$(GRADE) = $(sort $(wildcard \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib* \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*))
GRADE_HANDOFF = HANDOFF_KITS=$(GRADE) HANDOFF_BUILD=$(BUILD) \
	HANDOFF_SDC_$(GRADE)=$(SDC_$(GRADE)) \
	HANDOFF_LYT_$(GRADE)=$(HANDOFF_LYT_$(GRADE)) \
	HANDOFF_TYPICAL_LIBS_$(GRADE)="$(HANDOFF_TYPICAL_LIBS_$(GRADE))" \
	HANDOFF_CHECK=$(GRADE_BUILD)/handoff_check

# the grade's pin table (doc/integration_pins_asap7_fast.rst), which check-handoff
# compares with the GDS and the LEF; it must equal release 1.0's (grade-pins-equal)
GRADE_PIN_TABLE = doc/integration_pins_$(GRADE).rst
RELEASE_PIN_TABLE = doc/integration_pins_asap7.rst

.PHONY: grade-handoff grade-compare-views grade-pin-table

# the views do not run the layout: make grade-layout first. The pin table is written when
# it is missing; a committed one is kept, so that check-handoff compares the GDS with it
grade-handoff: $(GRADE_PIN_TABLE)
	@test $(words $(HANDOFF_TYPICAL_LIBS_$(GRADE))) -eq 10 \
	  || (echo "grade-handoff: $(words $(HANDOFF_TYPICAL_LIBS_$(GRADE))) typical libraries found, 10 expected"; exit 1)
	$(MAKE) handoff check-handoff $(GRADE_HANDOFF)

# the table from the grade's routed DEF, by handoff.mk's pin-table rule; give
# HANDOFF_RUN="name" when it is written from a recorded run
grade-pin-table:
	$(MAKE) pin-table-$(GRADE) $(GRADE_HANDOFF)

$(GRADE_PIN_TABLE):
	$(MAKE) grade-pin-table

# the grade's pins equal release 1.0's: the two tables compared apart from their header
# lines (checks/pin_tables_equal.py)
grade-pins-equal: $(GRADE_PIN_TABLE) checks/pin_tables_equal.py
	$(PYTHON) checks/pin_tables_equal.py $(RELEASE_PIN_TABLE) $(GRADE_PIN_TABLE)

# release 1.0's ASAP7 views against the grade's (checks/compare_views.py): the abstract
# and its pin order must be the same, the timing models' moved arcs are reported. Its
# --kit names the views in the report only
grade-compare-views: checks/compare_views.py checks/handoff_lef.py checks/liberty_file.py checks/pin_order.py
	$(PYTHON) checks/compare_views.py --kit $(GRADE) --old $(BUILD)/asap7/handoff --new $(GRADE_BUILD)/handoff \
	  --corners slow fast --report $(GRADE_BUILD)/handoff/compare_views.txt > $(GRADE_BUILD)/handoff/compare_views.log \
	  || (tail -n 20 $(GRADE_BUILD)/handoff/compare_views.log; exit 1)
	grep -v "^  " $(GRADE_BUILD)/handoff/compare_views.txt

# the grade's clock and capacitance tables of the integration notes (section 7), written
# into doc/ by handoff.mk's rules from the grade's views; give HANDOFF_RUN="name"
.PHONY: grade-integration-tables
grade-integration-tables:
	$(MAKE) clock-table-$(GRADE) capacitance-table-$(GRADE) $(GRADE_HANDOFF)
