# release 1.4 (issue 21, section 5): the integration steps of the low-power IHP base
# dsp_core_ihp_lp, a fragment that tests/ci_steps.sh sources after its step function,
# its place steps and release 1.3's steps are declared (release 1.0's IHP floorplan gives
# the level its outline, pins and fences). Each step is one call of the step function
# (tests/ci_steps.sh says what its options mean), run to its end and counted in the
# summary line; steps run side by side once the steps that they need have passed.
#
# The steps: the level's patched copy (make r14-src, r14/function.mk), sign-off's lock
# and design checks on the level's configuration, the flow through placement with the
# spare islands placed and the chains stitched (make r14-place, r14/layout.mk),
# sign-off's early checks on the placed level, the spare and REV checks and the chains
# with the spare flops named on the placed level (STAGE=place, r14/checks.mk), the
# equivalence step on the placed netlist, the four checks above seen to fail on a bad
# copy of the placed level's files (r14/checks/faults.mk), and release 1.4's function
# checks with the mutants of each changed RTL line (make r14-function).
#
# Times: the --seconds of each step, read from the last CI run's table (build/ci/steps.tsv).
# One at a time, on the working build of commit 9af4944, these steps took about 8.1
# minutes in all (this file's earlier record).

if ! declare -F step > /dev/null; then
  echo "r14/ci_steps.sh: the step function of tests/ci_steps.sh is not defined; source this file from there" >&2
  exit 1
fi

# release 1.4's patched copy (build/r14/src), whose function checks run below; release
# 1.6's copy (build/r16/src: release 1.4's RTL with the register port's reset mend and
# REV 0x30), the level's RTL and bench; then sign-off's lock and design checks
step r14_src --seconds 15 make r14-src
step r16_src --seconds 15 --needs r14_src make r16-src
step r14_design --threads 2 --seconds 1 --needs r16_src \
  signoff run signoff/dsp_core_ihp_lp.toml --only lock,design -j 2 --out build/ci/r14_design

# the level's flow through placement: synthesis, floorplan, placement with the spare
# islands placed after the first global placement and the chains stitched after them, at
# 8 threads (R14_THREADS); the floorplan reads release 1.0's IHP floorplan (place_ihp)
step r14_place --threads 8 --memory 1500 --seconds 102 --needs "r16_src eco1_constraints place_ihp" make r14-place
step r14_early --threads 6 --memory 2500 --seconds 28 --needs r14_place \
  signoff run signoff/dsp_core_ihp_lp.toml --early build/ihp_lp/place/dsp_core.def -j 6 --out build/ci/r14_early

# the spare check (count, mix, reach, ties, open outputs, dont_touch, and the island gate
# where the plan has one) and the REV check (16 ties, eight nets, REV 0x30) on the placed
# level; the chains with the spare flops named after their ties
step r14_spare --threads 4 --seconds 3 --needs r14_place make r14-spare-check STAGE=place
step r14_rev --seconds 4 --needs r14_place make r14-rev-check STAGE=place
step r14_chains --seconds 5 --needs r14_place make r14-scan-chains STAGE=place

# the placed netlist against the level's RTL, with the spare flops named first
step r14_equivalence --threads 4 --memory 1500 --seconds 10 --needs r14_place make r14-equivalence STAGE=place

# the spare, REV, chain and equivalence checks each seen to fail on a bad copy of the
# placed level's DEF, netlist or chain report (summary in build/r14/checks_faults_place)
step r14_check_faults --threads 4 --memory 1500 --seconds 33 --needs r14_place make r14-check-faults STAGE=place \
  R14_FAULT_LIST="r14-fault-spare r14-fault-rev r14-fault-chains r14-fault-equivalence"

# release 1.4's function: the model tests, the bench on the level's RTL, REV on each
# release's RTL, and the mutants of each changed RTL line, each killed or listed (four
# jobs side by side, R14_FUNCTION_THREADS; poppy builds on more than one thread, and the
# step used 4.5 cores on average in CI run ci-h5-1, so it counts as 6); it reads the
# copies of releases 1.1 and 1.3 and the kits' cell models that earlier steps make
step r14_function --threads 6 --memory 1000 --seconds 132 \
  --needs "r14_src eco1_src r13_src r13m_src function_models" make r14-function
