# release 1.7: the register port's reset mend (dsp_core interface, sections 10.1 and
# 10.4) on the levels of releases 1.0 and 1.2 that stay offered: dsp_core_asap7 and
# dsp_core_ihp (release 1.0's function) and dsp_core_asap7_fast (release 1.1's function at
# 1,105.92 MHz), each laid out again from its RTL with the mend and REV 0x40 (base
# revision 4). The released RTL, bench and model are left as they are: the patches are
# applied to copies, which the levels' design files name.
#   build/r17/base/src   release 1.0's RTL, bench and model, then r17/rtl.patch and the
#                        bench patches: dsp_core_asap7 and dsp_core_ihp
#   build/r17/fast/src   release 1.1's patch chain (eco/rtl.patch, eco/tb.patch), then the
#                        same RTL patch and the bench patches: dsp_core_asap7_fast
# The levels' layout, sign-off and own checks are release 1.0's and 1.2's targets (make
# signoff, make grade-signoff), which read the copies through the design files.
#   make r17-src         both copies (their case files from the patched generator)

R17 = $(BUILD)/r17
R17_BASE_SRC = $(R17)/base/src
R17_FAST_SRC = $(R17)/fast/src
R17_BASE_PATCHES = r17/rtl.patch $(wildcard r17/tb_base.patch r17/reset_cut_base.patch)
R17_FAST_PATCHES = $(ECO1_PATCHES) r17/rtl.patch $(wildcard r17/tb_fast.patch r17/reset_cut_fast.patch)

.PHONY: r17-src

# the same rules as release 1.3's copies (r13/function.mk)
$(eval $(call r13_src_rules,$(R17_BASE_SRC),$(R17_BASE_PATCHES)))
$(eval $(call r13_src_rules,$(R17_FAST_SRC),$(R17_FAST_PATCHES)))

r17-src: $(R17_BASE_SRC)/stamp $(R17_FAST_SRC)/stamp

# the copies' files, which the design files name, come from the copies' rules
$(R17_BASE_SRC)/rtl/%.sv $(R17_BASE_SRC)/tb/%: $(R17_BASE_SRC)/stamp ;
$(R17_FAST_SRC)/rtl/%.sv $(R17_FAST_SRC)/tb/%: $(R17_FAST_SRC)/stamp ;

include r17/function.mk
include r17/checks.mk

# release 1.7's layouts of dsp_core_asap7 and dsp_core_ihp are release 1.0's flow (make
# layout, build/<kit>) on the mended netlist, but that the floorplan keeps release 1.0's
# outline, rows, signal pins and pass-through fences, as release 1.3's bases do
# (r13/flow/release_floorplan.tcl): the release's plan places them from the netlist's cell
# areas, which the mend changes. They are read from the kit's frozen plan,
# flow/<kit>/release10_plan.def, which r17/flow/release_plan.py wrote from release 1.0's
# floorplan DEF (its first lines name the build). Since release 1.8 the IHP base's
# floorplan script is r18/flow/base_floorplan.tcl, which runs release 1.3's with the
# low-power levels' supply grid in the pass-through columns (r14/flow/pass_grid.tcl);
# the ASAP7 base keeps release 1.7's (the reason is in that file).
R17_FLOORPLAN_SCRIPT_asap7 = r13/flow/release_floorplan.tcl
R17_FLOORPLAN_SCRIPT_ihp = r18/flow/base_floorplan.tcl
R17_FLOORPLAN_INPUTS_asap7 = r13/flow/release_floorplan.tcl
R17_FLOORPLAN_INPUTS_ihp = r18/flow/base_floorplan.tcl r14/flow/pass_grid.tcl r13/flow/release_floorplan.tcl
define r17_floorplan_rules
$(BUILD)/$(1)/floorplan/inputs.sha256: $(R17_FLOORPLAN_INPUTS_$(1)) flow/$(1)/release10_plan.def
$(BUILD)/$(1)/floorplan/dsp_core.odb: export FLOORPLAN_SCRIPT = $(R17_FLOORPLAN_SCRIPT_$(1))
$(BUILD)/$(1)/floorplan/dsp_core.odb: export RELEASE_FLOORPLAN_DEF = flow/$(1)/release10_plan.def
endef
$(foreach kit,$(KITS),$(eval $(call r17_floorplan_rules,$(kit))))
