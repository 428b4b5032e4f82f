#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff.sh
# Sign-off command and own checks of both databases
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."
mkdir -p build/checks
failed=()

run() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/checks/$name.log" 2>&1; then
    echo "pass  $name"
  else
    echo "FAIL  $name (build/checks/$name.log)"
    failed+=("$name")
  fi
  tail -n 3 "build/checks/$name.log"
}

# Only SIGNOFF PASS is signed off. OPEN exits 0 but is still a miss here.
signoff_verdict() {
  signoff run "$1" || return 1
  grep -q '^SIGNOFF PASS' <(tail -n 1 "build/checks/$2.log")
}

# ----------------------------------------------------------------------
# Release 1.0.1, the frozen database
# ----------------------------------------------------------------------

# The ECO's layout stages start from the frozen database and run beside
# its sign-off
echo "=== eco-layout (started)"
make eco-layout > build/checks/eco-layout.make.log 2>&1 &
eco_layout=$!

eco_layout_done() {
  local status=0
  wait "$eco_layout" || status=$?
  tail -n 20 build/checks/eco-layout.make.log
  return "$status"
}

run signoff      signoff_verdict signoff/nuc_engine.toml signoff
run own-checks   make own-checks
run scan-shift   python3 scripts/scan_shift_sim.py build/pnr/final.odb build/pnr/scan_chains_cts.txt \
                   --work build/scan_sim/final
run four-state   scripts/xcheck.sh --via-yosys
run latency      python3 scripts/latency_check.py

# ----------------------------------------------------------------------
# The step limit ECO database
# ----------------------------------------------------------------------

eco=build/step_limit
run eco-layout       eco_layout_done
run eco-signoff      signoff_verdict signoff/nuc_engine_step_limit.toml eco-signoff
run eco-own-checks   make own-checks CHECK_DIR=build/checks/step_limit CHECK_ODB=$eco/pnr/final.odb \
                       CHECK_GDS=$eco/pnr/final.gds CHECK_CLOCK_SPEF=$eco/pnr/final.spef \
                       CHECK_SPEF=$eco/pnr/final.spef VIEW_DIR=$eco/views
run eco-scan-shift   python3 scripts/scan_shift_sim.py $eco/pnr/final.odb $eco/pnr/scan_chains_cts.txt \
                       --work build/scan_sim/step_limit
run eco-four-state   scripts/xcheck.sh --via-yosys --rtl $eco/src/rtl --build build/xcheck_step_limit
run eco-latency      python3 scripts/latency_check.py \
                       --log build/signoff/nuc_engine-step_limit/bench/run.test=workload.log

if [ "${#failed[@]}" -gt 0 ]; then
  echo "not signed off: ${failed[*]}"
  exit 1
fi
echo "signed off"
