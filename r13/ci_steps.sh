# release 1.3: a fragment that tests/ci_steps.sh sources after its step function is
# declared. Each step is one call of the step function (tests/ci_steps.sh says what its
# options mean), run to its end and counted in the summary line.
#
# Release 1.3's levels (dsp_core_asap7_r13, dsp_core_ihp_r13 and their metal-only change
# dsp_core_*_r13m) are withdrawn (README, the levels' table): their sign-off, placement,
# spare, REV, chain and equivalence steps are not run. The steps that remain make the
# patched copies of the base (build/r13/src) and of the change (build/r13/change_src), which
# later releases' checks read: release 1.4's REV check of each release's RTL and release
# 1.6's review tests.
#
# Times: the --seconds of each step, read from the last CI run's table (build/ci/steps.tsv).

if ! declare -F step > /dev/null; then
  echo "r13/ci_steps.sh: the step function of tests/ci_steps.sh is not defined; source this file from there" >&2
  exit 1
fi

# the base's patched copy (build/r13/src)
step r13_src --seconds 14 make r13-src

# the change's patched copy
step r13m_src --seconds 15 make r13-change-src
