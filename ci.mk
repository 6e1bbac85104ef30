# continuous integration: the test command named in README.md
.PHONY: ci lint lint-asap7 lint-ihp

ci:
	bash tests/ci_steps.sh

# cell models for lint, copied at run time: the kit ships RVT models only, and
# the LVT clock gate has the same function
MODELS = build/models
ASAP7_SEQ_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
IHP_CELL_MODEL = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v

$(MODELS)/asap7_seq_lvt.v: $(ASAP7_SEQ_MODEL)
	mkdir -p $(MODELS)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# the kit's models are not the project's code: their warnings are switched off by file
$(MODELS)/models.vlt:
	mkdir -p $(MODELS)
	printf '`verilator_config\nlint_off -file "*/build/models/*"\nlint_off -file "*/platforms/*"\n' > $@

# specify blocks appear only in the kit models
LINT_FLAGS = --lint-only -Wall -Wno-SPECIFYIGN --timing --top-module dsp_core

lint: lint-asap7 lint-ihp

lint-asap7: $(MODELS)/asap7_seq_lvt.v $(MODELS)/models.vlt
	verilator $(LINT_FLAGS) $(abspath $(MODELS)/models.vlt) $(abspath $(MODELS)/asap7_seq_lvt.v) \
		$(shell $(PYTHON) tools/design_files.py designs/dsp_core_asap7.json)

lint-ihp: $(MODELS)/models.vlt
	verilator $(LINT_FLAGS) $(abspath $(MODELS)/models.vlt) $(IHP_CELL_MODEL) \
		$(shell $(PYTHON) tools/design_files.py designs/dsp_core_ihp.json)

# the whole sign-off: both kits to the ECO stage and its GDS, then the sign-off command one level at
# a time, then the project's own checks on the routed netlists
.PHONY: signoff signoff-asap7 signoff-ihp own-checks-final

signoff: eco
	$(MAKE) signoff-asap7
	$(MAKE) signoff-ihp
	$(MAKE) own-checks-final
	$(MAKE) handoff
	$(MAKE) check-handoff

# SIGNOFF_FLAGS: further options of each run, such as --release (the release bars) or --record
SIGNOFF_FLAGS ?=
signoff-asap7 signoff-ihp: signoff-%:
	signoff run signoff/dsp_core_$*.toml -j 8 $(SIGNOFF_FLAGS)

own-checks-final:
	$(MAKE) scan-flush KIT=asap7 FLUSH_STAGE=eco
	$(MAKE) scan-flush KIT=ihp FLUSH_STAGE=eco
	$(MAKE) loop-corners KIT=asap7 LOOP_STAGE=eco
	$(MAKE) loop-corners KIT=ihp LOOP_STAGE=eco
	$(PYTHON) checks/slvt_share.py build/asap7/eco/dsp_core.v
	$(MAKE) -k r18-overflow-asap7 r18-overflow-ihp

# small copies of the layout pictures for the README and the documents
.PHONY: doc-images
DOC_IMAGE_WIDTH = 640

doc-images:
	mkdir -p doc/images
	for kit in $(KITS); do \
	  for stage in place eco; do \
	    if [ -f build/$$kit/$$stage/dsp_core.png ]; then \
	      convert build/$$kit/$$stage/dsp_core.png -resize $(DOC_IMAGE_WIDTH)x -colors 16 -strip doc/images/$${kit}_$$stage.png; \
	    fi; \
	  done; \
	done
