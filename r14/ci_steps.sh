# release 1.4 (issue 21, section 5): the integration steps of the low-power IHP base
# dsp_core_ihp_lp, a fragment that tests/ci_steps.sh sources after release 1.3's steps
# (its step function defined, and after its place step, whose release 1.0 IHP floorplan
# gives the level its outline, pins and fences). Each step is one call of the step
# function, run to its end and counted in the summary line.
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
# Times on this machine, each step run alone (no other step of CI going) but beside other
# work (other sessions' builds and simulations on 15 cores; the one-minute load average
# at each step's end in brackets), on the working build of commit 9af4944 with release
# 1.4's files of 24 December, into scratch folders of the same make targets:
#   r14_src 19.5 s (from an empty folder; the case files are most of it) [3.6];
#   r14_design 1.7 s (-j 8) [3.6];
#   r14_place 148 s (synthesis at 8 threads about 100 s, floorplan 4 s and placement 35 s
#     in layout sessions at 8 threads, and the picture) [6.7];
#   r14_early 39 s [5.9];
#   r14_spare 3.7 s, r14_rev 5.4 s, r14_chains 5.7 s [5.8 to 5.4];
#   r14_equivalence 18.5 s (eqcheck at 4 threads) [5.0];
#   r14_check_faults 38.5 s (its eqcheck run the most of it) [14.2];
#   r14_function 202 s (model tests 11 s, the bench 13 s, REV by release 2 s, 112
#     mutants 171 s at four side by side) [19.4: the heaviest other work ran then].
# About 8.1 minutes in all, on top of about 25 minutes for the steps before (release 1.3's
# record of CI): about 33 minutes, over the 30-minute aim by about 3 minutes. No step is
# left out for time: each is one that issue 21, section 5, asks for but r14_check_faults
# (38.5 s), which shows on the placed level that the spare, REV, chain and equivalence
# checks can fail; it is the first to drop for time, or the mutants may run with more jobs
# (R14_FUNCTION_THREADS, r14/function.mk) where CI has the cores.

if ! declare -F step > /dev/null; then
  echo "r14/ci_steps.sh: the step function of tests/ci_steps.sh is not defined; source this file from there" >&2
  exit 1
fi

# the level's patched copy (build/r14/src), then sign-off's lock and design checks
step r14_src make r14-src
step r14_design signoff run signoff/dsp_core_ihp_lp.toml --only lock,design -j 8 --out build/ci/r14_design

# the level's flow through placement: synthesis, floorplan, placement with the spare
# islands placed after the first global placement and the chains stitched after them
step r14_place make r14-place
step r14_early signoff run signoff/dsp_core_ihp_lp.toml --early build/ihp_lp/place/dsp_core.def \
  --out build/ci/r14_early

# the spare check (count, mix, reach, ties, open outputs, dont_touch, and the island gate
# where the plan has one) and the REV check (16 ties, eight nets, REV 0x20) on the placed
# level; the chains with the spare flops named after their ties
step r14_spare make r14-spare-check STAGE=place
step r14_rev make r14-rev-check STAGE=place
step r14_chains make r14-scan-chains STAGE=place

# the placed netlist against the level's RTL, with the spare flops named first
step r14_equivalence make r14-equivalence STAGE=place

# the spare, REV, chain and equivalence checks each seen to fail on a bad copy of the
# placed level's DEF, netlist or chain report (summary in build/r14/checks_faults_place)
step r14_check_faults make r14-check-faults STAGE=place \
  R14_FAULT_LIST="r14-fault-spare r14-fault-rev r14-fault-chains r14-fault-equivalence"

# release 1.4's function: the model tests, the bench on the level's RTL, REV on each
# release's RTL, and the mutants of each changed RTL line, each killed or listed
step r14_function make r14-function
