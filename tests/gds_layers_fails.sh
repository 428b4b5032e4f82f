#!/usr/bin/env bash
# ----------------------------------------------------------------------
# gds_layers_fails.sh
# GDS layer check must fail on an M8 shape
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
gds=${CHECK_GDS:-$root/build/pnr/final.gds}
work=${CHECKS_TEST_DIR:-$root/build/checks_test}/gds_layers
python=${PYTHON_EXE:-python3}
mkdir -p "$work"

if [[ ! -f $gds ]]; then
    echo "missing $gds: stream the final layout first"
    echo "0 passed, 1 failed"
    exit 1
fi

# Damaged copies: one M8 box (kit layer 80/0), one V8 box on an unused
# datatype (85/7), both in the top cell
"$python" - "$gds" "$work" <<'PY'
import sys
import klayout.db as kdb

source, work = sys.argv[1], sys.argv[2]
for name, layer, datatype in (("m8", 80, 0), ("v8", 85, 7)):
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    box = kdb.DBox(10.0, 10.0, 10.5, 10.2)
    top.shapes(layout.layer(layer, datatype)).insert(box)
    layout.write(f"{work}/{name}_shape.gds")
PY

passed=0
failed=0

# Clean input
status=0
"$python" "$root/scripts/check_gds_layers.py" "$gds" >"$work/clean.log" 2>&1 || status=$?
tail -n 1 "$work/clean.log"
if [[ $status -eq 0 ]] && grep -q '^PASS' "$work/clean.log"; then
    echo "check_gds_layers passes the clean layout"
    passed=$((passed + 1))
else
    echo "check_gds_layers rejects the clean layout (exit $status)"
    failed=$((failed + 1))
fi

# Damaged inputs
for name in m8 v8; do
    status=0
    "$python" "$root/scripts/check_gds_layers.py" "$work/${name}_shape.gds" \
        >"$work/$name.log" 2>&1 || status=$?
    tail -n 1 "$work/$name.log"
    if [[ $status -ne 0 ]] && grep -q "^FAIL.*1 shape on ${name^^}" "$work/$name.log"; then
        echo "check_gds_layers rejects the ${name^^} shape (exit $status)"
        passed=$((passed + 1))
    else
        echo "check_gds_layers accepted the ${name^^} shape (exit $status)"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
