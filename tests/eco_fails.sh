#!/usr/bin/env bash
# ----------------------------------------------------------------------
# eco_fails.sh
# ECO patch and plan on good and damaged inputs
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${ECO_TEST_BUILD:-$root/build/eco_test}
lib=$root/build/platform/asap7/lib/NLDM
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work"
[[ -d $lib ]] || { echo "FAIL  no platform in $lib: run make platform first"; exit 1; }

verdict() {
    local name=$1 want=$2 status=$3 ok=$4 line=$5
    if [[ $want == PASS && $status -eq 0 && $ok -eq 1 ]] || [[ $want == FAIL && $status -ne 0 && $ok -eq 1 ]]; then
        passed=$((passed + 1))
        echo "pass  $name: $line"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (exit $status, expected $want): $line"
    fi
}

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

# A register behind a 16-input decode, which the change also sets when
# the inputs read 0x7FFF. Random simulation meets that value about once
# in 65,536 patterns, so only the proof's counterexample shows the
# change.
python3 - "$work" <<'PY'
import sys
from pathlib import Path
work = Path(sys.argv[1])

def netlist(name, extra):
    cells = [f"  AND4x1_ASAP7_75t_R _{10 + k}_ (.A(a[{4 * k}]), .B(a[{4 * k + 1}]), .C(a[{4 * k + 2}]), "
             f".D(a[{4 * k + 3}]), .Y(_t{k}_));" for k in range(4)]
    cells.append("  AND4x1_ASAP7_75t_R _14_ (.A(_t0_), .B(_t1_), .C(_t2_), .D(_t3_), .Y(_all_));")
    wires = ["_t0_", "_t1_", "_t2_", "_t3_", "_all_", "_d_"]
    if extra:
        cells += ["  INVx1_ASAP7_75t_R _20_ (.A(a[15]), .Y(_n15_));",
                  "  AND4x1_ASAP7_75t_R _21_ (.A(_t0_), .B(_t1_), .C(_t2_), .D(_u3_), .Y(_top_));",
                  "  AND4x1_ASAP7_75t_R _22_ (.A(a[12]), .B(a[13]), .C(a[14]), .D(_n15_), .Y(_u3_));",
                  "  OR2x2_ASAP7_75t_R _23_ (.A(_all_), .B(_top_), .Y(_d_));"]
        wires += ["_n15_", "_top_", "_u3_"]
    else:
        cells.append("  BUFx2_ASAP7_75t_R _23_ (.A(_all_), .Y(_d_));")
    cells.append("  DFFHQNx1_ASAP7_75t_L \\r$_DFF_P_  (.CLK(clk), .D(_d_), .QN(y));")
    lines = ["module nuc_engine(clk, a, y);", "  input clk;", "  wire clk;", "  input [15:0] a;",
             "  wire [15:0] a;", "  output y;", "  wire y;"] + [f"  wire {w};" for w in wires] + cells
    (work / name).write_text("\n".join(lines + ["endmodule", ""]))

netlist("frozen.v", False)
netlist("changed.v", True)
(work / "cells.txt").write_text("".join(f"_{n}_ AND4x1_ASAP7_75t_R\n" for n in range(10, 15))
                                + "_23_ BUFx2_ASAP7_75t_R\nr$_DFF_P_ SDFHx1_ASAP7_75t_L\n")
PY

liberty=("$lib"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_SS_*.lib.gz "$lib"/asap7sc7p5t_SEQ_LVT_SS_*.lib)
plan() {
    local name=$1
    shift
    "$@" python3 "$root/flow/eco/eco_diff.py" "$work/frozen.v" "$work/changed.v" "$work/cells.txt" \
        --liberty "${liberty[@]}" --out "$work/$name.json" >"$work/$name.log" 2>&1
}

status=0
plan hidden || status=$?
ok=$(python3 -c "import json,sys; p = json.load(open(sys.argv[1])); \
print(int(p['counterexamples'] >= 1 and [r['inst'] for r in p['rewires']] == ['r\$_DFF_P_']))" \
    "$work/hidden.json" 2>/dev/null || echo 0)
verdict hidden-change PASS $status "$ok" "$(tail -n 1 "$work/hidden.log")"

# Without ABC the pairs stay unproved
mkdir -p "$work/bin"
ln -sf "$(python3 -c 'import sys; print(sys.executable)')" "$work/bin/python3"
status=0
plan no-prover env PATH="$work/bin" || status=$?
ok=$(grep -c "yosys-abc not found" "$work/no-prover.log")
verdict no-prover FAIL $status "$((ok > 0))" "$(tail -n 1 "$work/no-prover.log")"

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

# A clone whose RTL patch has one context line changed must not build
clone=$work/clone
git clone -q "$root" "$clone"
rm -rf "$clone/eco/step_limit"
mkdir -p "$clone/eco/step_limit"
cp "$root"/eco/step_limit/*.patch "$clone/eco/step_limit/"
sed -i '0,/^ .*logic/s/^\( .*\)logic/\1logik/' "$clone/eco/step_limit/rtl.patch"
mkdir -p "$clone/build"
status=0
"$clone/flow/eco/eco_source.sh" step_limit >"$work/patch-bad.log" 2>&1 || status=$?
ok=$(grep -c "does not apply" "$work/patch-bad.log")
verdict patch-bad FAIL $status "$((ok > 0))" "$(tail -n 1 "$work/patch-bad.log")"

cp "$root"/eco/step_limit/rtl.patch "$clone/eco/step_limit/"
status=0
"$clone/flow/eco/eco_source.sh" step_limit >"$work/patch-good.log" 2>&1 || status=$?
ok=$([[ -f $clone/build/step_limit/design.json ]] && echo 1 || echo 0)
verdict patch-good PASS $status "$ok" "$(tail -n 1 "$work/patch-good.log")"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
