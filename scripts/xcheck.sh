#!/usr/bin/env bash
# ----------------------------------------------------------------------
# xcheck.sh
# Icarus four-state check of the control outputs after reset
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
build=${XCHECK_BUILD:-$root/build/xcheck}
via_yosys=0
plusargs=()

fail() {
    echo "XCHECK FAIL: $*"
    exit 1
}

while [[ $# -gt 0 ]]; do
    case $1 in
        --rtl)       rtl=$(realpath -m "$2"); shift 2 ;;
        --build)     build=$(realpath -m "$2"); shift 2 ;;
        --via-yosys) via_yosys=1; shift ;;
        +*)          plusargs+=("$1"); shift ;;
        *)           fail "unknown argument $1" ;;
    esac
done

for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -d $rtl ]] || fail "no RTL folder $rtl"
mkdir -p "$build" || fail "cannot make $build"

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# Design files and macro models of the project, taken from the RTL folder
# given, so that a patched copy is read in full
sources=$(python3 - "$root" "$rtl" <<'PY'
import json, pathlib, sys, tomllib
root, rtl = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
design = json.loads((root / "design.json").read_text())
config = tomllib.loads((root / "signoff/nuc_engine.toml").read_text())
files = design["files"] + [m for macro in config.get("macro", []) for m in macro.get("model", [])]
for name in files:
    path = pathlib.Path(name)
    if path.parts[0] != "rtl":
        sys.exit(f"{name} is not under rtl/")
    path = rtl.joinpath(*path.parts[1:])
    if not path.is_file():
        sys.exit(f"missing {path}")
    print(path)
PY
) || fail "source list: $sources"

design_files=$(grep -v '/models/' <<<"$sources")
model_files=$(grep '/models/' <<<"$sources")
cells=$root/tb/nuc_cell_models.sv
bench=$root/tb/nuc_xcheck_tb.sv
[[ -f $cells && -f $bench ]] || fail "bench files missing under tb/"

# A Yosys copy of the RTL in plain Verilog, for reading past Icarus limits
if [[ $via_yosys -eq 1 ]]; then
    command -v yosys >/dev/null || fail "yosys not found"
    read_files=$(tr '\n' ' ' <<<"$design_files")
    lib_files=$(tr '\n' ' ' <<<"$model_files")
    yosys -q -l "$build/yosys.log" -p "
        read_verilog -lib $lib_files
        read_verilog -sv -lib $cells
        read_slang --top nuc_engine -j 1 --ignore-timing --ignore-assertions $read_files
        proc
        bwmuxmap
        write_verilog -noattr $build/nuc_engine_yosys.v" >/dev/null 2>&1 \
        || fail "yosys could not translate the RTL (see $build/yosys.log)"
    design_files=$build/nuc_engine_yosys.v
fi

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

# shellcheck disable=SC2086
iverilog -g2012 -o "$build/xcheck.vvp" -s nuc_xcheck_tb \
    $cells $model_files $design_files "$bench" >"$build/iverilog.log" 2>&1
status=$?

# Icarus names each always_* process that it makes sensitive to a whole
# vector, which changes nothing here, so those lines are left out
grep -v 'sorry: constant selects in always_\* processes' "$build/iverilog.log" >"$build/iverilog_errors.log"
if [[ $status -ne 0 || ! -f $build/xcheck.vvp ]]; then
    errors=$(grep -cE 'error|sorry|assert' "$build/iverilog_errors.log")
    echo "$(iverilog -V 2>&1 | head -n 1), exit $status, $errors error lines, the first lines:"
    head -n 20 "$build/iverilog_errors.log"
    fail "iverilog cannot read the RTL (exit $status, log $build/iverilog.log)"
fi

timeout 600 vvp -n "$build/xcheck.vvp" "${plusargs[@]}" >"$build/sim.log" 2>&1
status=$?
grep '^ERROR' "$build/sim.log"
verdict=$(grep '^XCHECK ' "$build/sim.log" | tail -n 1)
if [[ $status -ne 0 || -z $verdict ]]; then
    tail -n 20 "$build/sim.log"
    fail "simulation ended with exit $status and no verdict (log $build/sim.log)"
fi
echo "$verdict"
[[ $verdict == "XCHECK PASS"* ]] || exit 1
