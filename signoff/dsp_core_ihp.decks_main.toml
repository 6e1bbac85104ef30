# deck set of dsp_core_ihp's sign-off: the kit's main rules; the extra rules are left out
# as at a release, since the block has over 10,000 cells
[decks]
extra_rules = false
