# release 1.5: a low-power ASAP7 base, level dsp_core_asap7_lp (Architecture plan, section
# 11): release 1.4's RTL (REV 0x20) built in full with the project's flow at 983.04 MHz and
# signed off against the ASAP7 limits and the level's power and drop goals. Releases 1.0 to
# 1.4 are untouched.
#   r15/function.mk   bench, REV and mutants on the level's RTL with the ASAP7 wrappers
#   r15/layout.mk     the layout from synthesis to GDS (build/asap7_lp/<stage>)
#   r15/power.mk      where the power goes on ASAP7: windows, window power runs and tables
#   r15/signoff.mk    sign-off of the level
#   r15/checks.mk     the own checks of the level on its routed layout
#   r15/handoff.mk    the hand-off views of the level


include r15/function.mk
include r15/layout.mk
include r15/signoff.mk
include r15/power.mk
include r15/checks.mk
include r15/handoff.mk
