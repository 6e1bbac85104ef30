# release 1.5 (issue 25, section 6): the integration steps of the low-power ASAP7 base
# dsp_core_asap7_lp, a fragment that tests/ci_steps.sh sources after its step function,
# its place steps and release 1.4's steps are declared (release 1.0's ASAP7 floorplan
# gives the level its outline, pins and fences; release 1.6's copy, build/r16/src, made
# by release 1.4's steps, is the level's RTL). Each step is one call of the step function (tests/ci_steps.sh says
# what its options mean), run to its end and counted in the summary line; steps run side
# by side once the steps that they need have passed.
#
# The steps, those that release 1.4 added for its level: sign-off's lock and design
# checks on the level's configuration, the flow through placement with the spare islands
# placed and the chains stitched (make r15-place, r15/layout.mk), sign-off's early checks
# on the placed level, the spare and REV checks and the chains with the spare flops named
# on the placed level (STAGE=place, r15/checks.mk), the equivalence step on the placed
# netlist, the same four checks seen to fail on a bad copy of the placed level's files
# (r15/checks/faults.mk), and the mutants of release 1.4's changed lines on the ASAP7
# wrappers (make r15-mutants, r15/function.mk). No target is guarded: a missing one fails
# its step.
#
# Times and memory (--seconds, --memory): these steps run alone at CI_THREADS=8 in run
# ci-h5-r15 (the clone of CI run ci-h5-1, its build up to date, with the working copies of
# release 1.5's files of 25 December, 08:30): 4 min 21 s in all, r15_mutants the longest.

if ! declare -F step > /dev/null; then
  echo "r15/ci_steps.sh: the step function of tests/ci_steps.sh is not defined; source this file from there" >&2
  exit 1
fi

# sign-off's lock and design checks on the level's configuration (RTL: build/r16/src)
step r15_design --threads 2 --seconds 9 --needs r16_src \
  signoff run signoff/dsp_core_asap7_lp.toml --only lock,design -j 2 --out build/ci/r15_design

# the level's flow through placement: synthesis, floorplan, placement with the spare
# islands placed after the first global placement and the chains stitched after them, at
# 8 threads (R15_THREADS); the floorplan reads release 1.0's ASAP7 floorplan (place_asap7)
step r15_place --threads 8 --memory 1000 --seconds 38 --needs "r16_src eco1_constraints place_asap7" make r15-place
step r15_early --threads 6 --memory 4500 --seconds 77 --needs r15_place \
  signoff run signoff/dsp_core_asap7_lp.toml --early build/asap7_lp/place/dsp_core.def -j 6 --out build/ci/r15_early

# the spare check (the plan against release 1.3's ASAP7 plan; count, mix, reach, ties,
# open outputs, dont_touch) and the REV check (16 ties, eight nets, REV 0x30) on the
# placed level; the chains with the spare flops named after their ties
step r15_spare --threads 4 --seconds 3 --needs r15_place make r15-spare-check STAGE=place
step r15_rev --seconds 3 --needs r15_place make r15-rev-check STAGE=place
step r15_chains --seconds 3 --needs r15_place make r15-scan-chains STAGE=place

# the placed netlist against the level's RTL, with the spare flops named first
step r15_equivalence --threads 4 --memory 1500 --seconds 11 --needs r15_place make r15-equivalence STAGE=place

# the spare, REV, chain and equivalence checks each seen to fail on a bad copy of the
# placed level's plan, DEF, netlist or chain report (summary in build/r15/checks_faults_place)
step r15_check_faults --threads 4 --memory 1500 --seconds 25 --needs r15_place make r15-check-faults STAGE=place \
  R15_FAULT_LIST="r15-fault-spare r15-fault-rev r15-fault-chains r15-fault-equivalence"

# the one-line mutants of release 1.4's changed lines on the ASAP7 wrappers, each killed
# or listed with its reason, then the driver's two bad inputs (three mutants side by side,
# R15_MUTANT_JOBS; poppy builds on more than one thread, and the step used 5.6 cores on
# average in run ci-h5-r15, so it counts as 6); it reads the kits' cell models that
# function_models copies
step r15_mutants --threads 6 --memory 1000 --seconds 144 --needs "r14_src function_models" make r15-mutants
