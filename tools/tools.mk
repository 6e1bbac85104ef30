# the including makefile keeps its own default goal
TOOLS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

KIT ?= asap7
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= high

# libraries of the slow corner: LVT alone on asap7
ifeq ($(KIT),asap7)
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SYNTH_LIBS = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
SYNTH_LEFS = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
else ifeq ($(KIT),ihp)
IHP_CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SYNTH_LIBS = $(IHP_CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_LEFS = $(IHP_CELL_DIR)/lef/sg13g2_tech.lef \
	$(IHP_CELL_DIR)/lef/sg13g2_stdcell.lef
else
$(error KIT is $(KIT); it must be asap7 or ihp)
endif

SYNTH_DIR ?= build/$(KIT)/synth
SYNTH_PACKAGE ?=
DESIGN_JSON = designs/dsp_core_$(KIT).json
SYNTH_FILES ?= $(shell $(PYTHON) tools/design_files.py $(DESIGN_JSON))
SYNTH_NETLIST = $(SYNTH_DIR)/dsp_core.v

# the flow's constraints, or a stand-in with the clocks alone until they exist
FLOW_SDC = constraints/$(KIT)/flow.sdc
SYNTH_SDC = $(if $(wildcard $(FLOW_SDC)),$(FLOW_SDC),$(SYNTH_DIR)/clocks.sdc)

SYNTH_SOURCES = $(DESIGN_JSON) $(SYNTH_FILES) $(SYNTH_PACKAGE)
# sub-makes read the same top makefile
TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

SYNTH_SCRIPTS = tools/synth.tcl tools/loops.tcl tools/scan_swap.py

SYNTH_ENV = TMPDIR=/tmp \
	SYNTH_KIT=$(KIT) \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_PACKAGE=$(SYNTH_PACKAGE) \
	SYNTH_FILES="$(SYNTH_FILES)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_THREADS=$(SYNTH_THREADS)

.PHONY: synth synth-both synth-sizing synth-excerpt equivalence-synth equivalence-synth-job

synth: $(SYNTH_DIR)/counts.txt
	cat $(SYNTH_DIR)/counts.txt $(SYNTH_DIR)/loops.txt

synth-both:
	$(MAKE) -f $(TOP_MAKEFILE) synth KIT=asap7
	$(MAKE) -f $(TOP_MAKEFILE) synth KIT=ihp

$(SYNTH_DIR)/clocks.sdc: $(DESIGN_JSON) tools/clock_sdc.py
	mkdir -p $(SYNTH_DIR)
	$(PYTHON) tools/clock_sdc.py --kit $(KIT) $(DESIGN_JSON) $@

# synthesis, then the scan swap
$(SYNTH_NETLIST): $(SYNTH_SOURCES) $(SYNTH_SCRIPTS) $(SYNTH_SDC)
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/run.json $@
	echo '$(SYNTH_ENV) $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl' > $(SYNTH_DIR)/command.txt
	$(SYNTH_ENV) $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log
	$(PYTHON) tools/scan_swap.py --kit $(KIT) $(SYNTH_DIR)/dsp_core.mapped.v $@ > $(SYNTH_DIR)/scan_swap.log 2>&1 \
		|| (cat $(SYNTH_DIR)/scan_swap.log; rm -f $@; exit 1)
	cat $(SYNTH_DIR)/scan_swap.log

# counts, area and timing of the netlist with scan flops
$(SYNTH_DIR)/counts.txt: $(SYNTH_NETLIST) tools/synth_report.tcl tools/loops.tcl
	rm -f $@
	$(SYNTH_ENV) $(GATESYN) tools/synth_report.tcl > $(SYNTH_DIR)/report.log 2>&1 \
		|| (tail -20 $(SYNTH_DIR)/report.log; exit 1)
	cat $(SYNTH_DIR)/timing_scan.txt

# sizing trials: a copy of the package for each NREGS, both kits
NREGS_VALUES ?= 16
SIZING_DIR = build/synth_trials

$(SIZING_DIR)/nregs_%/dsp_pkg.sv: rtl/dsp_pkg.sv
	mkdir -p $(dir $@)
	sed -e 's/localparam int NREGS = [0-9]*;/localparam int NREGS = $*;/' rtl/dsp_pkg.sv > $@
	grep -q "localparam int NREGS = $*;" $@

synth-sizing: $(foreach value,$(NREGS_VALUES),$(SIZING_DIR)/nregs_$(value)/dsp_pkg.sv)
	for value in $(NREGS_VALUES); do \
		for kit in asap7 ihp; do \
			$(MAKE) -f $(TOP_MAKEFILE) synth KIT=$$kit \
				SYNTH_DIR=$(SIZING_DIR)/nregs_$$value/$$kit \
				SYNTH_PACKAGE=$(SIZING_DIR)/nregs_$$value/dsp_pkg.sv || exit 1; \
		done; \
	done
	$(PYTHON) tools/sizing_table.py $(SIZING_DIR) | tee $(SIZING_DIR)/sizing.txt

# equivalence: the reference without the scan outputs, then the job
EQCHECK_DIR = $(SYNTH_DIR)/eqcheck
EQCHECK_SOURCES = $(if $(SYNTH_PACKAGE),$(subst rtl/dsp_pkg.sv,$(SYNTH_PACKAGE),$(SYNTH_FILES)),$(SYNTH_FILES))

equivalence-synth-job: $(SYNTH_NETLIST)
	mkdir -p $(EQCHECK_DIR)
	$(GATESYN) ref --top dsp_core $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(EQCHECK_DIR)/ref.findings \
		-o $(EQCHECK_DIR)/ref.v $(EQCHECK_SOURCES)
	$(PYTHON) tools/eqcheck_job.py --synth-dir $(SYNTH_DIR) --libs "$(SYNTH_LIBS)" \
		--threads $(SYNTH_THREADS)

# eqcheck refuses paths through links and inputs in its working folder
equivalence-synth: equivalence-synth-job
	cd $(realpath $(SYNTH_DIR)) && $(EQCHECK) --config eqcheck/job.yaml > eqcheck/eqcheck.out 2>&1; \
		status=$$?; tail -3 eqcheck/eqcheck.out; exit $$status

# short excerpt of the last synthesis and proof of a kit, kept beside the scripts
SYNTH_EXCERPT = tools/logs/synth_$(KIT).txt

synth-excerpt: $(SYNTH_DIR)/counts.txt
	mkdir -p tools/logs
	echo "written by make synth-excerpt KIT=$(KIT) from $(SYNTH_DIR)" > $(SYNTH_EXCERPT)
	head -1 $(SYNTH_DIR)/synth.log >> $(SYNTH_EXCERPT)
	grep -E "FLOW-04[0-2]|PROOF-001|SDC-00[0-9]" $(SYNTH_DIR)/synth.log >> $(SYNTH_EXCERPT)
	tail -1 $(SYNTH_DIR)/scan_swap.log >> $(SYNTH_EXCERPT)
	cat $(SYNTH_DIR)/counts.txt $(SYNTH_DIR)/timing_scan.txt $(SYNTH_DIR)/loops.txt >> $(SYNTH_EXCERPT)
	if [ $(EQCHECK_DIR)/eqcheck.out -nt $(SYNTH_NETLIST) ]; then \
		grep -h "Verdict" $(EQCHECK_DIR)/eqcheck.out >> $(SYNTH_EXCERPT); \
	else \
		echo "equivalence not run on this netlist" >> $(SYNTH_EXCERPT); \
	fi

.DEFAULT_GOAL := $(TOOLS_DEFAULT_GOAL)
