# release 1.6 (issue 31): the function steps of the register port's reset mend, a fragment
# that tests/ci_steps.sh sources after its step function and the steps of releases 1.3 to
# 1.5 are declared (release 1.4's steps make the copies build/r14/src and build/r16/src).
# Each step is one call of the step function (tests/ci_steps.sh says what its options
# mean), run to its end and counted in the summary line.
#
# The step: release 1.6's function checks (make r16-function, r16/function.mk): the bench
# of release 1.6's copy on both kits' wrappers with the reset-cut case at the functional
# clocks and at equal periods, the reset-cut case on release 1.4's RTL (it must fail, in
# the cases), REV 0x30, and the one-line mutants of r16/rtl.patch, each killed or
# listed. It reads release 1.4's and release 1.6's copies and the kits' cell models that
# function_models copies. No target is guarded: a missing one fails the step.
#
# Time and memory: make r16-function took 47 s and 50 s in two runs at
# R16_FUNCTION_THREADS=4 on the working build of 25 December (its parts alone: r16-bench
# 23 s, r16-reset-cut-before 4 s, r16-rev-releases 3 s, r16-mutants 21 s); the second run,
# under /usr/bin/time -v, used 3.7 cores on average and 266 MB in its largest process
# (four simulations side by side in the mutants), so the step counts as 4 threads and
# 1000 MB.

if ! declare -F step > /dev/null; then
  echo "r16/ci_steps.sh: the step function of tests/ci_steps.sh is not defined; source this file from there" >&2
  exit 1
fi

step r16_function --threads 4 --memory 1000 --seconds 60 --needs "r14_src r16_src function_models" make r16-function

# the design review's register-port reset tests on release 1.6's RTL (make r16-review,
# r16/review.mk): ECO-R3 with the pins changed in the reset's first cycle at delays 0 to
# 6, and the other review tests but the 1.3 base's REV test, at release 1.3's eight clock
# pairs, 112 runs of one thread each at make -j4. It reads release 1.3's review copy
# (made from build/r13/src) and release 1.6's copy. Time: 14.8 s, 205 MB, in one run on
# the working build of 25 December (both copies and the cell models made in it)
step r16_review --threads 4 --memory 1000 --seconds 30 --needs "r13_src r16_src" make -j4 r16-review
