#!/usr/bin/env bash
# ----------------------------------------------------------------------
# grid_share_fails.sh
# Grid share report must fail on extra M6 straps
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
odb=${CHECK_ODB:-$root/build/pnr/final.odb}
work=${CHECKS_TEST_DIR:-$root/build/checks_test}/grid_share
openroad=(openroad -exit -no_init -no_splash -threads 2)
mkdir -p "$work"

if [[ ! -f $odb ]]; then
    echo "missing $odb: run the layout flow first"
    echo "0 passed, 1 failed"
    exit 1
fi

# ----------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------

# straps: two more VDD straps in every M6 period, 21 and 63 tracks above
# each VDD strap, which lifts the share from about 17% to about 33%.
# bus: one routed M6 wire straight across u_box2.u_coef3, whose length
# over the macro must come out as the macro's width.
cat >"$work/damage.tcl" <<TCL
proc load {file} {
  set db [odb::dbDatabase_create]
  odb::read_db \$db \$file
  return \$db
}

set db [load $odb]
set block [[\$db getChip] getBlock]
set m6 [[\$db getTech] findLayer M6]
set core [\$block getCoreArea]
set swire [lindex [[\$block findNet VDD] getSWires] 0]
set straps {}
foreach box [\$swire getWires] {
  if {![\$box isVia] && [\$box getTechLayer] eq \$m6} {
    lappend straps [list [\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]]
  }
}
set added 0
foreach strap \$straps {
  lassign \$strap x0 y0 x1 y1
  foreach tracks {21 63} {
    set shift [expr {\$tracks * 64}]
    if {\$y1 + \$shift <= [\$core yMax]} {
      odb::dbSBox_create \$swire \$m6 \$x0 [expr {\$y0 + \$shift}] \$x1 [expr {\$y1 + \$shift}] STRIPE
      incr added
    }
  }
}
puts "added \$added M6 straps to [llength \$straps]"
odb::write_db \$db $work/straps.odb

set db [load $odb]
set block [[\$db getChip] getBlock]
set m6 [[\$db getTech] findLayer M6]
set macro [[\$block findInst u_box2.u_coef3.u_macro] getBBox]
set net [odb::dbNet_create \$block bus_over_macro]
set wire [odb::dbWire_create \$net]
set encoder [odb::dbWireEncoder]
set y [expr {(([\$macro yMin] + [\$macro yMax]) / 2 - 16) / 64 * 64 + 16}]
\$encoder begin \$wire
\$encoder newPath \$m6 ROUTED
\$encoder addPoint [expr {[\$macro xMin] - 2000}] \$y
\$encoder addPoint [expr {[\$macro xMax] + 2000}] \$y
\$encoder end
puts [format "macro width %.1f" [expr {double([\$macro getDX]) / [\$block getDbUnitsPerMicron]}]]
odb::write_db \$db $work/bus.odb
TCL
if ! "${openroad[@]}" "$work/damage.tcl" >"$work/damage.log" 2>&1; then
    tail -n 5 "$work/damage.log"
    echo "could not write the damaged copies"
    echo "0 passed, 1 failed"
    exit 1
fi
width=$(sed -n 's/^macro width //p' "$work/damage.log")

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

passed=0
failed=0

run() {
    local name=$1 input=$2 status=0
    CHECK_ODB=$input "${openroad[@]}" "$root/scripts/grid_share.tcl" >"$work/$name.log" 2>&1 || status=$?
    tail -n 1 "$work/$name.log"
    return $status
}

if run good "$odb" && grep -q '^PASS' "$work/good.log"; then
    echo "grid_share passes the good input"
    passed=$((passed + 1))
else
    echo "grid_share rejects the good input"
    failed=$((failed + 1))
fi

status=0
run straps "$work/straps.odb" || status=$?
if [[ $status -ne 0 ]] && grep -q '^FAIL.*grid takes .* of the M6 tracks' "$work/straps.log"; then
    echo "grid_share rejects the extra M6 straps (exit $status)"
    passed=$((passed + 1))
else
    echo "grid_share accepted the extra M6 straps (exit $status)"
    failed=$((failed + 1))
fi

# On a routed database the wire adds to what the macro already has, and
# the added length is taken against the good input's log.
over_macro() {
    sed -n 's/^  u_box2\.u_coef3\.u_macro  *signals  *\([0-9.]*\) um.*/\1/p' "$1"
}
wired() {
    sed -n 's/^M6 over macros  from routed wires (\([0-9]*\) nets)$/\1/p' "$1"
}
status=0
run bus "$work/bus.odb" || status=$?
before=$(over_macro "$work/good.log")
after=$(over_macro "$work/bus.log")
nets_before=$(wired "$work/good.log")
nets_after=$(wired "$work/bus.log")
if [[ $status -eq 0 && -n $width && -n $after && -n $nets_after ]] \
    && [[ $((${nets_before:-0} + 1)) -eq $nets_after ]] \
    && python3 -c "import sys; sys.exit(abs($after - ${before:-0} - $width) > 0.15)"; then
    echo "grid_share measures the M6 wire over u_box2.u_coef3 as $width um"
    passed=$((passed + 1))
else
    echo "grid_share missed the M6 wire over u_box2.u_coef3 (exit $status, width ${width:-unknown})"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
