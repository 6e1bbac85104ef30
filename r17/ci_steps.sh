# release 1.7: the function step of the register port's reset mend on the levels of
# releases 1.0 and 1.2, a fragment that tests/ci_steps.sh sources after its step function
# and the earlier releases' steps are declared (r17_src makes the copies build/r17/base/src
# and build/r17/fast/src, eco1_src release 1.1's copy, function_models the kits' cell
# models). Each step is one call of the step function (tests/ci_steps.sh says what its
# options mean), run to its end and counted in the summary line.
#
# The step: release 1.7's function checks (make r17-function, r17/function.mk): the bench
# of each copy on its levels' wrappers with the REV and reset-cut cases at the functional
# clocks and the reset-cut case at equal periods, the reset-cut case on release 1.0's and
# release 1.1's RTL (it must fail, in the issue's cases), REV 0x40, and the one-line
# mutants of r17/rtl.patch, each killed or listed. No target is guarded: a missing one
# fails the step.
#
# Time and memory: make r17-function took 64 s under /usr/bin/time -v at
# R17_FUNCTION_THREADS=4 on the working build of 26 December, with both copies up to date
# (3.0 cores on average, 242 MB in its largest process), so the step counts as 4 threads
# and 1000 MB.

if ! declare -F step > /dev/null; then
  echo "r17/ci_steps.sh: the step function of tests/ci_steps.sh is not defined; source this file from there" >&2
  exit 1
fi

step r17_function --threads 4 --memory 1000 --seconds 65 --needs "r17_src eco1_src function_models" \
  make r17-function
