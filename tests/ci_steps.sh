#!/usr/bin/env bash
# the integration steps, each run to its end; a summary line counts them
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failed_names=""

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "=== $name: pass"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL (last lines of build/ci/$name.log follow)"
    tail -n 30 "build/ci/$name.log"
    failed=$((failed + 1))
    failed_names="$failed_names $name"
  fi
}

# model and own checks
step pytest python3 -m pytest -q model/tests tests/checks

# no timing exception touches loops L1 or L2 in any committed SDC
step loop_exceptions python3 checks/loop_exceptions.py constraints/asap7/flow.sdc constraints/ihp/flow.sdc \
  constraints/asap7_fast/flow.sdc

# RTL lint on both kits
step lint make lint

# sign-off's function checks on the RTL
step function_asap7 signoff run signoff/dsp_core_asap7.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function_asap7
step function_ihp signoff run signoff/dsp_core_ihp.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function_ihp

# release 1.1: the patched copy (eco/rtl.patch and eco/tb.patch applied in build/eco1/src),
# then sign-off's lock, design and bench checks on both ECO configurations
step eco1_src make eco1-src
step eco1_bench_asap7 signoff run signoff/dsp_core_asap7_eco1.toml --only lock,design,bench -j 8 --out build/ci/eco1_bench_asap7
step eco1_bench_ihp signoff run signoff/dsp_core_ihp_eco1.toml --only lock,design,bench -j 8 --out build/ci/eco1_bench_ihp

# the flow through global placement, then its checks
step place make place
step floorplan_checks make check-floorplan
step slvt_share python3 checks/slvt_share.py build/asap7/place/dsp_core.v
step early_asap7 signoff run signoff/dsp_core_asap7.toml --early build/asap7/place/dsp_core.def --out build/ci/early_asap7
step early_ihp signoff run signoff/dsp_core_ihp.toml --early build/ihp/place/dsp_core.def --out build/ci/early_ihp

# scan, reset and loop checks on the placed design
step scan_flush_asap7 make scan-flush KIT=asap7
step scan_flush_ihp make scan-flush KIT=ihp
step reset_x_asap7 make reset-x KIT=asap7
step reset_x_ihp make reset-x KIT=ihp
step loop_corners_asap7 make loop-corners KIT=asap7
step loop_corners_ihp make loop-corners KIT=ihp

# the placed netlist against the RTL
step equivalence_asap7 make equivalence-place KIT=asap7
step equivalence_ihp make equivalence-place KIT=ihp

# release 1.2: the ASAP7 speed grade (grade/grade.mk), on the patched copy that eco1_src
# built and after the place step, whose release 1.0 ASAP7 floorplan gives the grade its
# pins and fences. Times on this machine: grade_design 9 s; grade_place about 1.5 minutes
# (synthesis 22 s, floorplan 3 s and placement 19 s in a layout run at 8 threads, and the
# picture); early_grade 114 s at -j 4; grade_slvt 1 s (the placed netlist holds no SLVT
# cell yet, as the Vt stage comes after placement: this step bounds the share only);
# grade_equivalence 8 s at 4 threads. About 4 minutes in all
step grade_design signoff run signoff/dsp_core_asap7_fast.toml --only lock,design -j 8 --out build/ci/grade_design
step grade_place make grade-place
step early_grade signoff run signoff/dsp_core_asap7_fast.toml --early build/asap7_fast/place/dsp_core.def --out build/ci/early_grade
step grade_slvt python3 checks/slvt_share.py build/asap7_fast/place/dsp_core.v
step grade_equivalence make equivalence-place KIT=asap7 DESIGN_JSON=designs/dsp_core_asap7_fast.json \
  SYNTH_DIR=build/asap7_fast/synth EQ_PLACE_NETLIST=build/asap7_fast/place/dsp_core.v \
  EQ_PLACE_DIR=build/checks/asap7_fast/eqcheck_place

# release 1.3: the base's and the change's steps (r13/ci_steps.sh), after the place step,
# whose release 1.0 floorplans give the base its outline, pins and fences
source r13/ci_steps.sh
r13_change_steps

# release 1.4: the low-power IHP base's steps (r14/ci_steps.sh)
source r14/ci_steps.sh

echo "failed steps:${failed_names:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
