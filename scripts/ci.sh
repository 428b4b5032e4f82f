#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh
# Continuous-integration checks, one line each
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

verdict() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (build/ci/$name.log)"
    tail -n 30 "build/ci/$name.log"
  fi
}

check() {
  local name=$1 status=0
  shift
  echo "=== $name"
  "$@" > "build/ci/$name.log" 2>&1 || status=$?
  verdict "$name" "$status"
  return "$status"
}

# A step whose input failed is counted as failed without a run
blocked() {
  echo "=== $1"
  echo "$2" > "build/ci/$1.log"
  verdict "$1" 1
}

# A background job is started under its name and judged when collected
declare -A jobs
start() {
  local name=$1
  shift
  echo "=== $name (started)"
  "$@" > "build/ci/$name.log" 2>&1 &
  jobs[$name]=$!
}

collect() {
  local name=$1 status=0
  echo "=== $name"
  wait "${jobs[$name]}" || status=$?
  verdict "$name" "$status"
}

# A flow check passed when make left its stamp after the hash of its
# inputs. The hash, not the database, is compared, because a database
# rewritten with the same content does not run the check again.
flow_check() {
  local stamps=build/pnr-checks/3_2_scan_stitch name=$1
  cat "$stamps/$name.log" || return 1
  [ -f "$stamps/$name.hash" ] && [ "$stamps/$name.pass" -nt "$stamps/$name.hash" ]
}

# ----------------------------------------------------------------------
# Cores
# ----------------------------------------------------------------------

# Of 15 cores, the flow takes 0 to 6 (one 4-thread stage and three
# 1-thread checks at most) and sign-off 7 to 14. Sign-off sets no thread
# count of its own, so only its cores bound it.
if [ "$(nproc)" -ge 15 ] && command -v taskset > /dev/null; then
  flow_cores=(taskset -c 0-6)
  signoff_cores=(taskset -c 7-14)
else
  flow_cores=()
  signoff_cores=()
  echo "note  fewer than 15 cores or no taskset, so jobs are not pinned"
fi
make_flow=("${flow_cores[@]}" make PNR_THREADS=4 SYNTH_THREADS=4)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Seven-layer platform, read by every later step
check platform       make platform

# Reference model and vectors
check model          python3 model/test_model.py

# Pass-through buffers of synthesis on bad netlists
check buffers-bad    tests/insert_buffers_fails.sh

# The ECO's plan on a change hidden from simulation, and its patch step
# and prover on damaged inputs
check eco-bad        tests/eco_fails.sh

# Testbench, coverage and mutants on the RTL, beside the flow, and on the
# patched copy of the step limit ECO
start bench          "${signoff_cores[@]}" signoff run signoff/nuc_engine.toml \
                       --only lock,design,bench,mutants,coverage --out build/signoff/ci_bench
if check eco-source  make eco-source; then
  start eco-bench    "${signoff_cores[@]}" signoff run signoff/nuc_engine_step_limit.toml \
                       --only lock,design,bench,mutants,coverage --out build/signoff/ci_eco_bench
else
  blocked eco-bench "not run: the step limit patches did not apply"
fi

# Synthesis and the flow through global placement
flow_steps="early flow-checks-bad place floorplan floorplan-bad flow-constraints_flow flow-constraints_func
            flow-constraints_shift flow-macros flow-supply"
if check place-global "${make_flow[@]}" build/pnr/3_2_scan_stitch.odb; then

  # Checks of the stitched database beside the repair stage. These make
  # runs at once share the stage stamps, which each only reads while
  # nothing has changed.
  start early           "${signoff_cores[@]}" signoff run signoff/nuc_engine.toml \
                          --early build/pnr/3_2_scan_stitch.odb --out build/signoff/ci_early
  start flow-checks-bad "${signoff_cores[@]}" make check-flow-fails
  start flow-checks     "${make_flow[@]}" -k -j 3 check-flow
  check place           "${make_flow[@]}" build/pnr/3_place.odb
  check floorplan       "${make_flow[@]}" check-floorplan
  check floorplan-bad   "${flow_cores[@]}" tests/check_floorplan_fails.sh

  # Each flow check has a line of its own, so their make run has none
  wait "${jobs[flow-checks]}" || true
  for name in constraints_flow constraints_func constraints_shift macros supply; do
    check "flow-$name" flow_check "$name"
  done

  collect flow-checks-bad
  collect early
else
  for name in $flow_steps; do
    blocked "$name" "not run: place-global failed"
  done
fi

collect bench
[ -n "${jobs[eco-bench]:-}" ] && collect eco-bench

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
