#!/usr/bin/env bash
# The integration steps (make ci). Each step is declared once with the call
#
#   step NAME [--threads N] [--memory MB] [--seconds S] [--needs "STEP ..."] COMMAND [ARG ...]
#
# and run to its end, its log in build/ci/NAME.log. Steps run side by side: a step starts
# once every step that it needs has passed, and while the threads and memory of the steps
# running with it stay within CI_THREADS (default: the machine's cores, nproc) and
# CI_MEMORY_MB (default: two thirds of the machine's memory). A step that needs a step
# which failed does not start and counts as failed. A step declared with more threads or
# memory than the caps runs alone.
#
#   --threads  the threads that the step's command is pinned to (its -j, SYNTH_THREADS,
#              LAYOUT_THREADS or --threads); default 1
#   --memory   the step's peak memory in MB, all of its processes together, as measured
#              on this machine (the summary table gives each step's); default 500
#   --seconds  the step's wall time on this machine; it only orders the start, the steps
#              on the longest chain of needs first; default 10
#   --needs    the steps whose results this step reads, or whose make targets it would
#              otherwise make at the same time (two makes writing one file)
#
# Output: a start line and a pass/FAIL line with the wall time for each step, the last 30
# lines of a failed step's log, then a table of every step (also build/ci/steps.tsv) and a
# summary line counting passed and failed steps. The exit status is 1 if any step failed.
#
# bash tests/ci_steps.sh --self-test runs the runner on steps of its own (sleep, a step that
# fails, a step that needs it, a need that is not declared) and checks what it printed;
# CI's first step runs it.
cd "$(dirname "$0")/.." || exit 1

CI_LOGS=${CI_LOGS:-build/ci}
mkdir -p "$CI_LOGS"

# the caps of the steps side by side
CI_THREADS=${CI_THREADS:-$(nproc)}
memory_total_mb=$(awk '/^MemTotal:/ { print int($2 / 1024) }' /proc/meminfo)
CI_MEMORY_MB=${CI_MEMORY_MB:-$((memory_total_mb * 2 / 3))}

# ---- declaration -----------------------------------------------------------------------

step_names=()
declaration_errors=()
declare -A step_index step_threads step_memory step_seconds step_needs step_command step_display
declare -A step_state step_pid step_start step_wall step_peak_mb step_cpu step_note step_chain

step() {
  local name="$1"
  shift
  local threads=1 memory=500 seconds=10 needs=""
  while [ $# -gt 0 ]; do
    case "$1" in
      --threads) threads="$2"; shift 2 ;;
      --memory) memory="$2"; shift 2 ;;
      --seconds) seconds="$2"; shift 2 ;;
      --needs) needs="$2"; shift 2 ;;
      *) break ;;
    esac
  done
  if [ -n "${step_index[$name]+set}" ]; then
    declaration_errors+=("step $name is declared twice")
    return
  fi
  if [ $# -eq 0 ]; then
    declaration_errors+=("step $name has no command")
    return
  fi
  local need
  for need in $needs; do
    # a need must be declared first, so that the order of declaration is an order of work
    if [ -z "${step_index[$need]+set}" ]; then
      declaration_errors+=("step $name needs $need, which is not declared before it; $name is not run")
      return
    fi
  done
  step_index[$name]=${#step_names[@]}
  step_names+=("$name")
  step_threads[$name]=$threads
  step_memory[$name]=$memory
  step_seconds[$name]=$seconds
  step_needs[$name]=$needs
  step_command[$name]=$(printf '%q ' "$@")
  step_display[$name]="$*"
  step_state[$name]=waiting
}

# ---- running ---------------------------------------------------------------------------

# the longest chain of needs from each step to the end, in seconds: the step's own time
# plus the longest chain of the steps that need it (needs are declared first, so one pass
# from the last step back suffices)
chain_lengths() {
  local i name need
  for name in "${step_names[@]}"; do
    step_chain[$name]=${step_seconds[$name]}
  done
  for ((i = ${#step_names[@]} - 1; i >= 0; i--)); do
    name=${step_names[$i]}
    for need in ${step_needs[$name]}; do
      if [ $((step_seconds[$need] + step_chain[$name])) -gt "${step_chain[$need]}" ]; then
        step_chain[$need]=$((step_seconds[$need] + step_chain[$name]))
      fi
    done
  done
}

# the waiting steps whose needs have all passed, the longest chain first
ready_steps() {
  local name need ready
  for name in "${step_names[@]}"; do
    [ "${step_state[$name]}" = waiting ] || continue
    ready=1
    for need in ${step_needs[$name]}; do
      [ "${step_state[$need]}" = pass ] || ready=0
    done
    [ $ready -eq 1 ] && echo "${step_chain[$name]} ${step_index[$name]} $name"
  done | sort -k1,1nr -k2,2n | awk '{ print $3 }'
}

# a step runs in a session of its own (its processes are counted and stopped together),
# under /usr/bin/time; its exit code is written to build/ci/NAME.rc when it ends
launch_step() {
  local name="$1"
  rm -f "$CI_LOGS/$name.rc" "$CI_LOGS/$name.time"
  echo "=== $name: start (${step_threads[$name]} threads): ${step_display[$name]}"
  CI_STEP_NAME="$name" CI_STEP_COMMAND="${step_command[$name]}" CI_LOGS="$CI_LOGS" \
    setsid bash -c '
      /usr/bin/time -v -o "$CI_LOGS/$CI_STEP_NAME.time" bash -c "$CI_STEP_COMMAND" \
        > "$CI_LOGS/$CI_STEP_NAME.log" 2>&1
      echo $? > "$CI_LOGS/$CI_STEP_NAME.rc.new"
      mv "$CI_LOGS/$CI_STEP_NAME.rc.new" "$CI_LOGS/$CI_STEP_NAME.rc"' < /dev/null &
  step_pid[$name]=$!
  step_start[$name]=$(date +%s)
  step_state[$name]=running
  step_peak_mb[$name]=0
}

# the memory of each running step, all processes of its session, and of all of them
# together, sampled; the peaks are kept
peak_total_mb=0
sample_memory() {
  local table name sid mb total=0
  table=$(ps -e -o sid=,rss=)
  for name in "${step_names[@]}"; do
    [ "${step_state[$name]}" = running ] || continue
    sid=${step_pid[$name]}
    mb=$(awk -v sid="$sid" '$1 == sid { kb += $2 } END { print int(kb / 1024) }' <<< "$table")
    [ "$mb" -gt "${step_peak_mb[$name]}" ] && step_peak_mb[$name]=$mb
    total=$((total + mb))
  done
  [ $total -gt $peak_total_mb ] && peak_total_mb=$total
}

passed=0
failed=0
failed_names=""

# a step's average CPU use over its wall time, from /usr/bin/time's report
cpu_use() {
  awk -F': ' '/User time/ { cpu += $2 } /System time/ { cpu += $2 }
    END { if (wall > 0) printf "%.1f", cpu / wall; else print "-" }' wall="$2" "$1" 2> /dev/null || echo "-"
}

finish_step() {
  local name="$1" rc="$2"
  step_wall[$name]=$(($(date +%s) - step_start[$name]))
  step_cpu[$name]=$(cpu_use "$CI_LOGS/$name.time" "${step_wall[$name]}")
  if [ "$rc" = 0 ]; then
    step_state[$name]=pass
    passed=$((passed + 1))
    echo "=== $name: pass, ${step_wall[$name]} s"
  else
    step_state[$name]=fail
    step_note[$name]="exit $rc"
    failed=$((failed + 1))
    failed_names="$failed_names $name"
    echo "=== $name: FAIL (exit $rc), ${step_wall[$name]} s; last lines of $CI_LOGS/$name.log follow"
    tail -n 30 "$CI_LOGS/$name.log"
    echo "=== $name: end of the log's last lines"
  fi
}

# a step whose need failed cannot run: it fails, and so do the steps that need it
fail_unrunnable() {
  local name need changed=1
  while [ $changed -eq 1 ]; do
    changed=0
    for name in "${step_names[@]}"; do
      [ "${step_state[$name]}" = waiting ] || continue
      for need in ${step_needs[$name]}; do
        if [ "${step_state[$need]}" = fail ]; then
          step_state[$name]=fail
          step_note[$name]="not run: needs $need, which failed"
          step_wall[$name]=0
          failed=$((failed + 1))
          failed_names="$failed_names $name"
          echo "=== $name: FAIL (not run: it needs $need, which failed)"
          changed=1
          break
        fi
      done
    done
  done
}

# stop the running steps' sessions if CI itself is stopped
stop_steps() {
  local name
  for name in "${step_names[@]}"; do
    if [ "${step_state[$name]}" = running ]; then
      kill -TERM -- "-${step_pid[$name]}" 2> /dev/null
    fi
  done
  echo "CI stopped: the running steps were stopped"
  exit 130
}

run_steps() {
  local name threads memory used_threads used_memory waiting running rc tick=0
  local ci_start
  ci_start=$(date +%s)
  trap stop_steps INT TERM
  echo "CI: ${#step_names[@]} steps, at most $CI_THREADS threads and $CI_MEMORY_MB MB side by side"

  for name in "${declaration_errors[@]}"; do
    echo "=== declaration: FAIL: $name"
    failed=$((failed + 1))
    failed_names="$failed_names declaration"
  done
  for tool in setsid /usr/bin/time; do
    if ! command -v "$tool" > /dev/null; then
      echo "=== runner: FAIL: $tool is missing; no step can run"
      exit 1
    fi
  done
  chain_lengths

  while true; do
    # the steps that ended
    used_threads=0
    used_memory=0
    running=0
    for name in "${step_names[@]}"; do
      [ "${step_state[$name]}" = running ] || continue
      if [ -f "$CI_LOGS/$name.rc" ]; then
        rc=$(cat "$CI_LOGS/$name.rc")
        finish_step "$name" "$rc"
      elif ! kill -0 "${step_pid[$name]}" 2> /dev/null; then
        # the step's session ended without writing its exit code
        wait "${step_pid[$name]}" 2> /dev/null
        finish_step "$name" "no exit code written"
      else
        running=$((running + 1))
        threads=$((step_threads[$name] < CI_THREADS ? step_threads[$name] : CI_THREADS))
        memory=$((step_memory[$name] < CI_MEMORY_MB ? step_memory[$name] : CI_MEMORY_MB))
        used_threads=$((used_threads + threads))
        used_memory=$((used_memory + memory))
      fi
    done
    fail_unrunnable

    # the ready steps, longest chain first, each that fits beside the running ones
    for name in $(ready_steps); do
      threads=$((step_threads[$name] < CI_THREADS ? step_threads[$name] : CI_THREADS))
      memory=$((step_memory[$name] < CI_MEMORY_MB ? step_memory[$name] : CI_MEMORY_MB))
      if [ $((used_threads + threads)) -le "$CI_THREADS" ] && [ $((used_memory + memory)) -le "$CI_MEMORY_MB" ]; then
        launch_step "$name"
        running=$((running + 1))
        used_threads=$((used_threads + threads))
        used_memory=$((used_memory + memory))
      fi
    done

    waiting=0
    for name in "${step_names[@]}"; do
      [ "${step_state[$name]}" = waiting ] && waiting=$((waiting + 1))
    done
    if [ $running -eq 0 ] && [ $waiting -eq 0 ]; then
      break
    fi
    if [ $running -eq 0 ]; then
      # cannot happen: a ready step always fits when nothing runs
      echo "=== runner: FAIL: $waiting steps wait and none runs"
      failed=$((failed + waiting))
      failed_names="$failed_names runner"
      break
    fi
    if [ $((tick % 2)) -eq 0 ]; then
      sample_memory
    fi
    tick=$((tick + 1))
    sleep 1
  done
  trap - INT TERM

  # the table of every step, in the order declared
  local wall=$(($(date +%s) - ci_start))
  {
    printf 'step\tresult\tstart_s\twall_s\tthreads\tcpu\tpeak_mb\tnote\n'
    for name in "${step_names[@]}"; do
      printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "${step_state[$name]}" \
        "$([ -n "${step_start[$name]}" ] && echo $((step_start[$name] - ci_start)) || echo -)" "${step_wall[$name]:-0}" \
        "${step_threads[$name]}" "${step_cpu[$name]:--}" "${step_peak_mb[$name]:-0}" "${step_note[$name]:-}"
    done
  } > "$CI_LOGS/steps.tsv"
  echo "steps (start and wall time in s, threads as pinned, cpu as used on average, peak memory in MB):"
  column -t -s $'\t' "$CI_LOGS/steps.tsv"
  echo "wall time $((wall / 60)) min $((wall % 60)) s at $CI_THREADS threads; the steps side by side peaked at $peak_total_mb MB"
  echo "failed steps:${failed_names:- none}"
  echo "$passed passed, $failed failed"
  test "$failed" -eq 0
}

# ---- the runner's own test ----------------------------------------------------------------

# the steps of the test, run at CI_THREADS=2 into a scratch folder
if [ "${1:-}" = --self-test-steps ]; then
  step first --threads 2 --seconds 3 sleep 2
  step second --needs first --seconds 1 echo second
  step fails --seconds 5 bash -c 'sleep 1; echo "the failing step, its last line"; exit 3'
  step after_fail --needs fails true
  step unknown_need --needs nowhere true
  run_steps
  exit $?
fi

# the test: the runner must exit 1 and print each of the lines below; the steps' table must
# show second after first and, at two threads, first (two threads) beside no other step
if [ "${1:-}" = --self-test ]; then
  self_dir=$(mktemp -d)
  CI_LOGS="$self_dir" CI_THREADS=2 bash tests/ci_steps.sh --self-test-steps > "$self_dir/out.txt" 2>&1
  self_rc=$?
  cat "$self_dir/out.txt"
  self_failed=0
  if [ $self_rc -ne 1 ]; then
    echo "self-test: the runner exited $self_rc, not 1"
    self_failed=1
  fi
  for line in "=== first: pass, " "=== second: pass, " "=== fails: FAIL (exit 3), " \
    "the failing step, its last line" "=== after_fail: FAIL (not run: it needs fails, which failed)" \
    "=== declaration: FAIL: step unknown_need needs nowhere, which is not declared before it" \
    "failed steps: declaration fails after_fail" "2 passed, 3 failed"; do
    if ! grep -qF -- "$line" "$self_dir/out.txt"; then
      echo "self-test: the line '$line' is missing"
      self_failed=1
    fi
  done
  # start and wall time of each step of the test, from the table
  read -r first_start first_wall < <(awk -F'\t' '$1 == "first" { print $3, $4 }' "$self_dir/steps.tsv")
  read -r second_start < <(awk -F'\t' '$1 == "second" { print $3 }' "$self_dir/steps.tsv")
  read -r fails_start fails_wall < <(awk -F'\t' '$1 == "fails" { print $3, $4 }' "$self_dir/steps.tsv")
  if [ -z "$first_start" ] || [ -z "$second_start" ] || [ -z "$fails_start" ]; then
    echo "self-test: the steps' table lacks a step"
    self_failed=1
  else
    if [ "$second_start" -lt $((first_start + first_wall)) ]; then
      echo "self-test: second started before first ended"
      self_failed=1
    fi
    if [ "$fails_start" -lt $((first_start + first_wall)) ] && [ "$first_start" -lt $((fails_start + fails_wall)) ]; then
      echo "self-test: first (two threads) and fails ran side by side at two threads"
      self_failed=1
    fi
  fi
  rm -rf "$self_dir"
  if [ $self_failed -ne 0 ]; then
    echo "self-test: FAIL"
    exit 1
  fi
  echo "self-test: pass"
  exit 0
fi

# ---- the steps ---------------------------------------------------------------------------
# --seconds and --memory: each step's wall time and peak memory (rounded up) in CI run
# ci-h5-1 (a clean clone at CI_THREADS=8: 59 steps in 17 min 32 s; test commit c5048e1 of
# these files on ffc32ba); release 1.5's in run ci-h5-r15 (r15/ci_steps.sh).

# the runner itself, on steps of its own (above)
step runner_self_test --seconds 5 bash tests/ci_steps.sh --self-test

# model and own checks
step pytest --seconds 36 python3 -m pytest -q model/tests tests/checks

# no timing exception touches loops L1 or L2 in any committed SDC: the releases' flow
# constraints and the crossing constraints that later levels add (release 1.1's ECO,
# release 1.3's change, the low-power levels of releases 1.4 and 1.5)
step loop_exceptions --seconds 1 python3 checks/loop_exceptions.py constraints/asap7/flow.sdc \
  constraints/ihp/flow.sdc constraints/asap7_fast/flow.sdc \
  eco/constraints/asap7.sdc eco/constraints/ihp.sdc r13/change/asap7.sdc r13/change/ihp.sdc \
  flow/ihp_lp/crossing.sdc flow/asap7_lp/crossing.sdc

# release 1.7's copies (r17/r17.mk), which the design files of dsp_core_asap7, dsp_core_ihp
# and dsp_core_asap7_fast name: release 1.0's and release 1.1's RTL, bench and model with the
# register port's reset mend and REV 0x40
step r17_src --seconds 30 make r17-src

# RTL lint on both kits
step lint --seconds 3 --needs r17_src make lint

# sign-off's function checks on the RTL
step function_asap7 --threads 8 --memory 2500 --seconds 55 --needs r17_src \
  signoff run signoff/dsp_core_asap7.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function_asap7
step function_ihp --threads 8 --memory 2000 --seconds 40 --needs r17_src \
  signoff run signoff/dsp_core_ihp.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function_ihp

# files that several later steps make or read, made once here so that no two steps make
# them at the same time: release 1.1's constraints (read by the 1.3 base, the 1.4 and 1.5
# levels) and release 1.3's copies of the kits' cell models (release 1.4's and 1.5's
# function checks)
step eco1_constraints --seconds 1 make build/eco1/asap7/synth.sdc build/eco1/ihp/synth.sdc
step function_models --seconds 1 make r13-function-models

# release 1.1's patched copy (eco/rtl.patch and eco/tb.patch applied in build/eco1/src), whose
# RTL release 1.4's REV check reads. Release 1.1's levels are withdrawn: their own steps are
# not run (README, the levels' table)
step eco1_src --seconds 15 make eco1-src

# the flow through global placement (make place), one kit a step: synthesis, floorplan,
# placement and the picture, synthesis and layout at 4 threads (tools/tools.mk, layout.mk)
step place_asap7 --threads 4 --memory 1000 --seconds 36 --needs r17_src \
  make build/asap7/place/dsp_core.odb build/asap7/place/dsp_core.png
step place_ihp --threads 4 --memory 1500 --seconds 99 --needs r17_src \
  make build/ihp/place/dsp_core.odb build/ihp/place/dsp_core.png

# the placed designs' checks
step floorplan_checks --seconds 15 --needs "place_asap7 place_ihp" make check-floorplan
step slvt_share --seconds 1 --needs place_asap7 python3 checks/slvt_share.py build/asap7/place/dsp_core.v
step early_asap7 --threads 6 --memory 4500 --seconds 73 --needs place_asap7 \
  signoff run signoff/dsp_core_asap7.toml --early build/asap7/place/dsp_core.def -j 6 --out build/ci/early_asap7
step early_ihp --threads 6 --memory 2500 --seconds 27 --needs place_ihp \
  signoff run signoff/dsp_core_ihp.toml --early build/ihp/place/dsp_core.def -j 6 --out build/ci/early_ihp

# scan, reset and loop checks on the placed design; the reset check runs after the flush
# of its kit, whose make copies the kit's cell models that both read
step scan_flush_asap7 --threads 4 --seconds 2 --needs place_asap7 make scan-flush KIT=asap7
step scan_flush_ihp --threads 4 --seconds 3 --needs place_ihp make scan-flush KIT=ihp
step reset_x_asap7 --threads 4 --seconds 2 --needs scan_flush_asap7 make reset-x KIT=asap7
step reset_x_ihp --threads 4 --seconds 2 --needs scan_flush_ihp make reset-x KIT=ihp
step loop_corners_asap7 --threads 4 --memory 1500 --seconds 46 --needs place_asap7 make loop-corners KIT=asap7
step loop_corners_ihp --threads 4 --memory 750 --seconds 15 --needs place_ihp make loop-corners KIT=ihp

# the placed netlist against the RTL (eqcheck at 4 threads)
step equivalence_asap7 --threads 4 --memory 1500 --seconds 9 --needs place_asap7 make equivalence-place KIT=asap7
step equivalence_ihp --threads 4 --memory 1500 --seconds 10 --needs place_ihp make equivalence-place KIT=ihp

# release 1.2: the ASAP7 speed grade (grade/grade.mk), on release 1.7's copy that r17_src
# built and after the ASAP7 place step, whose release 1.0 floorplan gives the grade its
# pins and fences (grade_place: synthesis, floorplan and placement at 8 threads, and the
# picture); grade_slvt bounds the share only, as the placed netlist holds no SLVT cell yet
step grade_design --threads 2 --seconds 5 --needs r17_src \
  signoff run signoff/dsp_core_asap7_fast.toml --only lock,design -j 2 --out build/ci/grade_design
step grade_place --threads 8 --memory 1000 --seconds 40 --needs "r17_src place_asap7" make grade-place
step early_grade --threads 6 --memory 4500 --seconds 72 --needs grade_place \
  signoff run signoff/dsp_core_asap7_fast.toml --early build/asap7_fast/place/dsp_core.def -j 6 \
  --out build/ci/early_grade
step grade_slvt --seconds 1 --needs grade_place python3 checks/slvt_share.py build/asap7_fast/place/dsp_core.v
step grade_equivalence --threads 4 --memory 1500 --seconds 9 --needs grade_place \
  make equivalence-place KIT=asap7 DESIGN_JSON=designs/dsp_core_asap7_fast.json \
  SYNTH_DIR=build/asap7_fast/synth EQ_PLACE_NETLIST=build/asap7_fast/place/dsp_core.v \
  EQ_PLACE_DIR=build/checks/asap7_fast/eqcheck_place

# release 1.3: the copies of the base and the change, which later releases' checks read
# (r13/ci_steps.sh); release 1.3's levels are withdrawn and their own steps are not run
source r13/ci_steps.sh

# release 1.4: the low-power IHP level's steps (r14/ci_steps.sh)
source r14/ci_steps.sh

# release 1.5: the low-power ASAP7 level's steps (r15/ci_steps.sh)
source r15/ci_steps.sh

# release 1.6: the register port's reset mend, its function steps (r16/ci_steps.sh)
source r16/ci_steps.sh

# release 1.7: the register port's reset mend on the levels of releases 1.0 and 1.2, its
# function step (r17/ci_steps.sh)
source r17/ci_steps.sh

run_steps
