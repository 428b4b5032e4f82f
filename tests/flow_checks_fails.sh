#!/usr/bin/env bash
# ----------------------------------------------------------------------
# flow_checks_fails.sh
# Flow checks must fail on planted faults
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
odb=${CHECK_ODB:-$root/build/pnr/3_2_scan_stitch.odb}
floorplan=${CHECK_FLOORPLAN_ODB:-$root/build/pnr/1_floorplan.odb}
sdc=${PNR_SDC:-$root/constraints/nuc_engine.sdc}
work=${FLOW_CHECKS_WORK:-$root/build/tests/flow_checks}
openroad=(openroad -exit -no_init -no_splash -threads 1)
mkdir -p "$work"

for file in "$odb" "$floorplan" "$sdc"; do
    if [[ ! -f $file ]]; then
        echo "missing $file: run make place-global first"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
if [[ -z ${PNR_LIBERTY_SS:-} ]]; then
    echo "PNR_LIBERTY_SS is not set: run this test through make check-flow-fails"
    echo "0 passed, 1 failed"
    exit 1
fi

# ----------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------

# unmatched: one port name in a get_ports list misspelt. no_delay: the
# set_output_delay -max of the east outputs removed.
sed 's/{base_tready det_tready}/{base_tready det_ready}/' "$sdc" >"$work/unmatched.sdc"
grep -v '^set_output_delay.*-max \$east_budget \$east_outputs$' "$sdc" >"$work/no_delay.sdc"
for name in unmatched no_delay; do
    if cmp -s "$sdc" "$work/$name.sdc"; then
        echo "could not plant the $name fault in $sdc"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# onto: raw bank 4 moved half its width east, onto a statistics macro.
# west: coefficient bank 1 moved 3 um west out of its column. outside: the
# offset store moved 5 um past the north edge of the core. supply: global
# connection made, because the flow leaves new buffers off the grid, and
# cut: the same with one flop's VDD pin taken off its net.
cat >"$work/damage.tcl" <<TCL
proc load {file} {
  set db [odb::dbDatabase_create]
  odb::read_db \$db \$file
  return \$db
}

proc move {wrapper dx dy file} {
  set db [load $odb]
  set block [[\$db getChip] getBlock]
  set inst [\$block findInst \$wrapper.u_macro]
  if {\$inst eq "NULL"} {
    error "no \$wrapper.u_macro"
  }
  set dbu [\$block getDbUnitsPerMicron]
  lassign [\$inst getLocation] x y
  set status [\$inst getPlacementStatus]
  \$inst setPlacementStatus PLACED
  \$inst setLocation [expr {\$x + round(\$dx * \$dbu)}] [expr {\$y + round(\$dy * \$dbu)}]
  \$inst setPlacementStatus \$status
  odb::write_db \$db \$file
}

set db [load $odb]
set block [[\$db getChip] getBlock]
set width [[[\$block findInst u_box1.u_raw4.u_macro] getMaster] getWidth]
set dbu [\$block getDbUnitsPerMicron]
move u_box1.u_raw4 [expr {0.5 * \$width / \$dbu}] 0 $work/onto.odb
move u_box2.u_coef1 -3 0 $work/west.odb
move u_offset_store.u_offsets 0 5 $work/outside.odb

read_db $odb
global_connect
write_db $work/supply.odb

set cut ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[\$inst getMaster] getName]]} {
    set cut \$inst
    break
  }
}
if {\$cut eq ""} {
  error "no scan flop to cut"
}
[\$cut findITerm VDD] disconnect
puts "cut [\$cut getName]/VDD"
write_db $work/cut.odb
TCL
if ! "${openroad[@]}" "$work/damage.tcl" >"$work/damage.log" 2>&1; then
    tail -n 5 "$work/damage.log"
    echo "could not write the damaged copies"
    echo "0 passed, 1 failed"
    exit 1
fi
cut_pin=$(sed -n 's/^cut //p' "$work/damage.log")
if [[ -z $cut_pin ]]; then
    echo "no pin was cut in $work/cut.odb"
    echo "0 passed, 1 failed"
    exit 1
fi

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

passed=0
failed=0

# Name, check, expected (PASS or a MISS text), then the environment
start() {
    local name=$1 check=$2
    shift 3
    env "$@" "${openroad[@]}" "$root/scripts/$check.tcl" >"$work/$name.log" 2>&1 &
    echo $! >"$work/$name.pid"
}

judge() {
    local name=$1 check=$2 expected=$3 status=0
    wait "$(cat "$work/$name.pid")" || status=$?
    grep -E '^(MISS|FAIL|PASS)' "$work/$name.log" | head -n 4 || true
    if [[ $expected == PASS ]]; then
        if [[ $status -eq 0 ]] && grep -q '^PASS' "$work/$name.log"; then
            echo "$check passes the $name input"
            passed=$((passed + 1))
            return
        fi
    elif [[ $status -ne 0 ]] && grep -q '^FAIL' "$work/$name.log" \
        && grep -qF -- "$expected" "$work/$name.log"; then
        echo "$check rejects the $name input (exit $status)"
        passed=$((passed + 1))
        return
    fi
    echo "$check gave the wrong verdict on the $name input (exit $status)"
    failed=$((failed + 1))
}

run() {
    start "$@"
    judge "$1" "$2" "$3"
}

run good_macros   check_macros PASS                  CHECK_ODB="$odb"              CHECK_FLOORPLAN_ODB="$floorplan"
run onto          check_macros "overlap"             CHECK_ODB="$work/onto.odb"    CHECK_FLOORPLAN_ODB="$floorplan"
run west          check_macros "is split"            CHECK_ODB="$work/west.odb"    CHECK_FLOORPLAN_ODB="$floorplan"
run outside       check_macros "outside the core"    CHECK_ODB="$work/outside.odb" CHECK_FLOORPLAN_ODB="$floorplan"
run good_supply   check_supply PASS                  CHECK_ODB="$work/supply.odb"
run cut           check_supply "$cut_pin has no net" CHECK_ODB="$work/cut.odb"

# A check that cannot run must fail
timing=(PNR_LIBERTY_SS="$PNR_LIBERTY_SS" CHECK_ODB="$odb" CHECK_MODE=func)
run no_database   check_supply      "no database" CHECK_ODB="$work/none.odb"
run no_floorplan  check_macros      "no database" CHECK_ODB="$odb" CHECK_FLOORPLAN_ODB="$work/none.odb"
run no_mode       check_constraints "CHECK_MODE"  "${timing[@]}" PNR_SDC="$sdc" CHECK_MODE=

# The three timing runs take a minute each, so they share the wait.
start good_timing check_constraints PASS "${timing[@]}" PNR_SDC="$sdc"
start unmatched   check_constraints x    "${timing[@]}" PNR_SDC="$work/unmatched.sdc"
start no_delay    check_constraints x    "${timing[@]}" PNR_SDC="$work/no_delay.sdc"
judge good_timing check_constraints PASS
judge unmatched   check_constraints "unmatched name, unmatched.sdc"
judge no_delay    check_constraints "unconstrained max paths"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
