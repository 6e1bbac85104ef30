# release 1.4: a low-power IHP base, level dsp_core_ihp_lp (Architecture plan, section 10):
# release 1.3's metal-only change written into the RTL with REV 0x20 and the power
# measures, built in full with the project's flow and signed off against the IHP limits
# and the level's power goals. Releases 1.0 to 1.3 are untouched.
#   r14/function.mk   the source copy (build/r14/src), bench, REV, mutants, model tests
#   r14/layout.mk     the layout from synthesis to GDS (build/ihp_lp/<stage>)
#   r14/power.mk      where the power goes: windows, window power runs and tables
#   r14/signoff.mk    sign-off of the level, the own checks (r14/checks.mk) and the
#                     hand-off views

include r14/function.mk
include r14/layout.mk
include r14/signoff.mk
include r14/power.mk
