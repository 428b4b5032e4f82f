#!/usr/bin/env bash
# ----------------------------------------------------------------------
# insert_buffers_fails.sh
# Buffer insertion must fail on an unreadable assign
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${INSERT_BUFFERS_BUILD:-$root/build/synth_test}
script=$root/flow/synth/insert_buffers.py
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work"

expect() {
    local name=$1 want=$2
    local status=0
    python3 "$script" "$work/$name.v" --buffer BUFx2_ASAP7_75t_L A Y --out "$work/$name.out.v" \
        >"$work/$name.log" 2>&1 || status=$?
    local verdict
    verdict=$(tail -n 1 "$work/$name.log")
    if [[ $want == PASS && $status -eq 0 && $verdict == "insert_buffers: "*" buffers "* ]] \
        || [[ $want == FAIL && $status -ne 0 && $verdict == "insert_buffers: FAIL"* ]]; then
        passed=$((passed + 1))
        echo "pass  $name: $verdict"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (exit $status, expected $want): $verdict"
    fi
}

# Netlist with the given assign statements
netlist() {
    local name=$1
    shift
    {
        echo "module top(a, b, y, z);"
        echo "  input [3:0] a;"
        echo "  input b;"
        echo "  output [3:0] y;"
        echo "  output [1:0] z;"
        echo "  wire _7_;"
        echo "  wire \\u_x.q[2] ;"
        echo "  INVx1_ASAP7_75t_L _8_ ("
        echo "    .A(b),"
        echo "    .Y(_7_)"
        echo "  );"
        printf '  %s\n' "$@"
        echo "endmodule"
    } >"$work/$name.v"
}

# Good netlists, the same assigns in two orders
netlist good "assign y[3:1] = { a[0], _7_, \\u_x.q[2]  };" "assign y[0] = b;" "assign z = a[2:1];"
netlist reversed "assign z = a[2:1];" "assign y[0] = b;" "assign y[3:1] = { a[0], _7_, \\u_x.q[2]  };"
expect good PASS
expect reversed PASS
if cmp -s "$work/good.out.v" "$work/reversed.out.v" \
    && [[ $(grep -c "BUFx2_ASAP7_75t_L _" "$work/good.out.v") -eq 6 ]] \
    && ! grep -q assign "$work/good.out.v" \
    && grep -q "_9_ (" "$work/good.out.v"; then
    passed=$((passed + 1))
    echo "pass  order: six buffers from _9_, one netlist for both orders"
else
    failed=$((failed + 1))
    echo "FAIL  order: the two netlists differ or lack the six buffers"
fi

# Bad inputs
netlist constant "assign y[0] = 1'b0;"
netlist widths "assign y[1:0] = a[2:0];"
netlist undeclared "assign y[0] = c;"
netlist twice "assign y[0] = b;" "assign y[0] = a[0];"
netlist operator "assign y[0] = ~b;"
cat "$work/good.v" "$work/good.v" >"$work/modules.v"
for name in constant widths undeclared twice operator modules missing; do
    expect "$name" FAIL
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
