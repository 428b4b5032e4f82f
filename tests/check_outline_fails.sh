#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_outline_fails.sh
# Outline check must fail on a bad Vt mix or outline
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
odb=${CHECK_ODB:-$root/build/pnr/final.odb}
floorplan=${CHECK_FLOORPLAN_ODB:-$root/build/pnr/1_floorplan.odb}
work=${CHECKS_TEST_DIR:-$root/build/checks_test}/outline
openroad=(openroad -exit -no_init -no_splash -threads 2)
mkdir -p "$work"

for file in "$odb" "$floorplan"; do
    if [[ ! -f $file ]]; then
        echo "missing $file: run the layout flow first"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# ----------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------

# slvt: every RVT cell swapped to SLVT. narrow: core cut to 1.35 times
# taller than wide. crowded: floorplan core 3% smaller on each side.
cat >"$work/damage.tcl" <<TCL
proc load {file} {
  set db [odb::dbDatabase_create]
  odb::read_db \$db \$file
  return \$db
}

set db [load $odb]
set block [[\$db getChip] getBlock]
set swapped 0
foreach inst [\$block getInsts] {
  set name [[\$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R\$} \$name _ASAP7_75t_SL slvt_name]} {
    set slvt [\$db findMaster \$slvt_name]
    if {\$slvt ne "NULL" && [\$inst swapMaster \$slvt]} {
      incr swapped
    }
  }
}
puts "swapped \$swapped cells to SLVT"
odb::write_db \$db $work/slvt.odb

set db [load $odb]
set block [[\$db getChip] getBlock]
set core [\$block getCoreArea]
set width [expr {round([\$core dy] / 1.35)}]
\$block setCoreArea [odb::Rect "" [\$core xMin] [\$core yMin] [expr {[\$core xMin] + \$width}] [\$core yMax]]
odb::write_db \$db $work/narrow.odb

set db [load $floorplan]
set block [[\$db getChip] getBlock]
set core [\$block getCoreArea]
set dx [expr {round(0.03 * [\$core dx] / 2)}]
set dy [expr {round(0.03 * [\$core dy] / 2)}]
\$block setCoreArea [odb::Rect "" [expr {[\$core xMin] + \$dx}] [expr {[\$core yMin] + \$dy}] \
  [expr {[\$core xMax] - \$dx}] [expr {[\$core yMax] - \$dy}]]
odb::write_db \$db $work/crowded.odb
TCL
if ! "${openroad[@]}" "$work/damage.tcl" >"$work/damage.log" 2>&1; then
    tail -n 5 "$work/damage.log"
    echo "could not write the damaged copies"
    echo "0 passed, 1 failed"
    exit 1
fi

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

passed=0
failed=0

run() {
    local name=$1 final=$2 plan=$3 expected=$4 status=0
    CHECK_ODB=$final CHECK_FLOORPLAN_ODB=$plan \
        "${openroad[@]}" "$root/scripts/check_outline.tcl" >"$work/$name.log" 2>&1 || status=$?
    tail -n 1 "$work/$name.log"
    if [[ $expected == PASS ]]; then
        if [[ $status -eq 0 ]] && grep -q '^PASS' "$work/$name.log"; then
            echo "check_outline passes the $name input"
            passed=$((passed + 1))
            return
        fi
    elif [[ $status -ne 0 ]] && grep -q "^FAIL.*$expected" "$work/$name.log"; then
        echo "check_outline rejects the $name input (exit $status)"
        passed=$((passed + 1))
        return
    fi
    echo "check_outline gave the wrong verdict on the $name input (exit $status)"
    failed=$((failed + 1))
}

run good    "$odb"            "$floorplan"           PASS
run slvt    "$work/slvt.odb"   "$floorplan"          "SLVT share"
run narrow  "$work/narrow.odb" "$floorplan"          "aspect ratio"
run crowded "$odb"            "$work/crowded.odb"    "floorplan utilization"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
