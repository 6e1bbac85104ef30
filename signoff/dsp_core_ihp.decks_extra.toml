# deck set of dsp_core_ihp's sign-off with -D decks=extra: the kit's main and extra
# rules, run once on the final layout with an output folder of its own
[decks]
extra_rules = true
