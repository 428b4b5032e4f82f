#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_views_fails.sh
# View checks must reject a wrong SDC or model
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=${VIEW_DIR:-$root/build/views}
liberty=${CHECK_LIBERTY:-${PNR_LIBERTY_SS:-}}
work=${CHECKS_TEST_DIR:-$root/build/checks_test}/views
openroad=(openroad -exit -no_init -no_splash -threads 2)
sta=(sta -no_init -no_splash -exit)
mkdir -p "$work"

for file in nuc_engine.v nuc_engine_func.sdc nuc_engine_shift.sdc nuc_engine_func_SS.lib \
            nuc_engine_func_SS_early.lib nuc_engine_func_FF.lib nuc_engine_func_FF_early.lib; do
    if [[ ! -f $views/$file ]]; then
        echo "missing $views/$file: run make views first"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
if [[ -z $liberty ]]; then
    echo "no Liberty files given (CHECK_LIBERTY or PNR_LIBERTY_SS)"
    echo "0 passed, 1 failed"
    exit 1
fi

# ----------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------

# held: the shift SDC with scan_en held at its port, which takes the
# rising edge from every register behind the six clock gates.
# renamed: the func SDC with its cfg_clk reference register renamed. The
# register is read from the SDC, because the budget procedure picks the
# one nearest the mean arrival of each build.
# setup: the late func SS model with 20 ps more setup on pix_tdata[0].
# no_arc: the late func SS model without the clock-to-output of
# scan_out[0], as a shift model written with scan_en held at the gates
# would be. Read with the early model, its arcs no longer pair up.
# late, early, hold: 3 ps optimism each, on the late clock-to-output of
# base_tdata[0] (late model), its early one (early model) and the hold of
# pix_tdata[0] (late model, judged when it is read on its own).
# optimistic_setup, optimistic_hold: 3 ps less setup on pix_tdata[0] in
# the late model and 3 ps less hold in the early model, on both edges, for
# the port slack check.
python3 - "$views" "$work" <<'PY'
import re
import sys

views, work = sys.argv[1], sys.argv[2]

sdc = open(f"{views}/nuc_engine_func.sdc").read()
found = re.search(r"-clock \[get_clocks \{cfg_clk\}\].*-reference_pin \[get_pins \{(\S+)/CLK\}\]", sdc)
if not found:
    sys.exit("no cfg_clk reference register in the func SDC")
open(f"{work}/renamed.sdc", "w").write(sdc.replace(found.group(1), "u_regfile.renamed_reference"))

shift = open(f"{views}/nuc_engine_shift.sdc").read()
open(f"{work}/held.sdc", "w").write(shift + "set_case_analysis 1 [get_ports {scan_en}]\n")

late = open(f"{views}/nuc_engine_func_SS.lib").read()
early = open(f"{views}/nuc_engine_func_SS_early.lib").read()

def pin_block(text, pin):
    start = text.index(f'pin("{pin}")')
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
    sys.exit(f"unterminated pin {pin}")

def shifted(text, pin, marker, group, delta):
    start, end = pin_block(text, pin)
    block = text[start:end]
    arc = block.index(marker)
    first = block.index(group, arc)
    last = block.index("}", first)
    values = re.sub(r"-?\d+\.\d+", lambda m: f"{float(m.group(0)) + delta:.5f}",
                    block[first:last].split("values", 1)[1])
    block = block[:first] + block[first:last].split("values", 1)[0] + "values" + values + block[last:]
    return text[:start] + block + text[end:]

open(f"{work}/setup.lib", "w").write(
    shifted(late, "pix_tdata[0]", "setup_rising", "rise_constraint", 20.0))

start, end = pin_block(late, "scan_out[0]")
block = late[start:end]
timing = block.index("timing()")
open(f"{work}/no_arc.lib", "w").write(late[:start] + block[:timing] + "}\n" + late[end:])

open(f"{work}/late.lib", "w").write(shifted(late, "base_tdata[0]", "rising_edge", "cell_rise", -3.0))
open(f"{work}/optimistic_setup.lib", "w").write(
    shifted(shifted(late, "pix_tdata[0]", "setup_rising", "rise_constraint", -3.0),
            "pix_tdata[0]", "setup_rising", "fall_constraint", -3.0))
open(f"{work}/optimistic_hold.lib", "w").write(
    shifted(shifted(early, "pix_tdata[0]", "hold_rising", "rise_constraint", -3.0),
            "pix_tdata[0]", "hold_rising", "fall_constraint", -3.0))
open(f"{work}/early.lib", "w").write(shifted(early, "base_tdata[0]", "rising_edge", "cell_fall", 3.0))
open(f"{work}/hold.lib", "w").write(
    shifted(late, "pix_tdata[0]", "hold_rising", "rise_constraint", -3.0))
PY

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

passed=0
failed=0

# expect NAME LOG PATTERN: PASS, or FAIL with PATTERN among its lines
expect() {
    local name=$1 log=$2 expected=$3 status=$4
    tail -n 1 "$log"
    if [[ $expected == PASS ]]; then
        if [[ $status -eq 0 ]] && grep -q '^PASS' "$log"; then
            echo "the check passes the $name input"
            passed=$((passed + 1))
            return
        fi
    elif [[ $status -ne 0 ]] && grep -Eq "^(FAIL|MISS).*$expected" "$log"; then
        echo "the check rejects the $name input (exit $status)"
        passed=$((passed + 1))
        return
    fi
    echo "the check gave the wrong verdict on the $name input (exit $status)"
    failed=$((failed + 1))
}

sdc_run() {
    local name=$1 mode=$2 sdc=$3 expected=$4 status=0
    CHECK_MODE=$mode CHECK_SDC=$sdc VIEW_DIR=$views CHECK_LIBERTY=$liberty \
        "${sta[@]}" "$root/scripts/check_view_sdc.tcl" >"$work/sdc_$name.log" 2>&1 || status=$?
    expect "$name" "$work/sdc_$name.log" "$expected" $status
}

# model_run NAME LATE EARLY PATTERN: an empty model is left out
model_run() {
    local name=$1 late=$2 early=$3 expected=$4 status=0
    CHECK_MODEL_LATE=$late CHECK_MODEL_EARLY=$early CHECK_WORK=$work/func_SS \
        "${sta[@]}" "$root/scripts/check_view_model.tcl" >"$work/model_$name.log" 2>&1 || status=$?
    expect "$name" "$work/model_$name.log" "$expected" $status
}

sdc_run good      func  "$views/nuc_engine_func.sdc"  PASS
sdc_run mode      func  "$views/nuc_engine_shift.sdc" "cfg_clk -divide_by 1, expected 2"
sdc_run renamed   func  "$work/renamed.sdc"           "renamed_reference.* not found"
sdc_run shift     shift "$views/nuc_engine_shift.sdc" PASS
sdc_run held      shift "$work/held.sdc"              "registers see no rising clock edge"

if ! CHECK_MODE=func CHECK_CORNER=SS CHECK_WORK=$work/func_SS CHECK_LIBERTY=$liberty \
        "${openroad[@]}" "$root/scripts/view_model_reference.tcl" >"$work/reference.log" 2>&1; then
    tail -n 3 "$work/reference.log"
    echo "could not take the routed database's figures"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi

late=$views/nuc_engine_func_SS.lib
early=$views/nuc_engine_func_SS_early.lib
model_run good    "$late"                         "$early" PASS
model_run corner  "$views/nuc_engine_func_FF.lib" "$views/nuc_engine_func_FF_early.lib" \
                  "no library nuc_engine_func_SS"
model_run setup   "$work/setup.lib"               "$early" "pix_tdata\[0\] core_clk .* setup pessimistic by 20"
model_run no_arc  "$work/no_arc.lib"              ""       "scan_out\[0\] core_clk .* late: no arc"
model_run unpaired "$work/no_arc.lib"             "$early" "scan_out\[0\] timing group .* not found"
model_run late    "$work/late.lib"                "$early" "base_tdata\[0\] core_clk .* rise late optimistic by 3"
model_run early   "$late"                "$work/early.lib" "base_tdata\[0\] core_clk .* fall early optimistic by 3"
model_run hold    "$work/hold.lib"                ""       "pix_tdata\[0\] core_clk .* rise hold optimistic by 3"

# ----------------------------------------------------------------------
# Port slacks against the flat view
# ----------------------------------------------------------------------

# slack_step NAME STEP [MODEL]: one session of the port slack check in
# the folder of NAME, with the flat figures of the undamaged run
slack_step() {
    local name=$1 stage=$2 model=${3:-}
    CHECK_STEP=$stage CHECK_MODE=func CHECK_CORNER=SS CHECK_DRIVERS=ideal CHECK_WORK=$work/slack_$name \
        CHECK_MODEL=$model VIEW_DIR=$views CHECK_LIBERTY=$liberty \
        "${sta[@]}" -threads 2 "$root/scripts/check_view_slack.tcl" >"$work/slack_${name}_$stage.log" 2>&1
}

# slack_case NAME SIDE MODEL PATTERN: the model of SIDE replaced, then
# compared; the check must fail with PATTERN among its lines
slack_case() {
    local name=$1 side=$2 model=$3 expected=$4 status=0
    mkdir -p "$work/slack_$name"
    cp "$work/slack_good/"{flat,late,early}.txt "$work/slack_good/reference_pins.tcl" "$work/slack_$name/"
    rm -f "$work/slack_$name/$side.txt"
    slack_step "$name" "$side" "$model" || true
    slack_step "$name" compare || status=$?
    expect "slack_$name" "$work/slack_${name}_compare.log" "$expected" $status
}

rm -rf "$work"/slack_*
if ! slack_step good flat || ! slack_step good late || ! slack_step good early; then
    tail -n 3 "$work"/slack_good_*.log
    echo "could not take the port slacks of the undamaged views"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi

# The undamaged models must compare every port and miss none at
# pix_tdata[0], where the damage below goes
slack_step good compare || true
tail -n 1 "$work/slack_good_compare.log"
if grep -q '^Worst optimism' "$work/slack_good_compare.log" &&
    ! grep -Eq '^MISS .*pix_tdata\[0\]' "$work/slack_good_compare.log"; then
    echo "the check finds no fault at pix_tdata[0] in the undamaged models"
    passed=$((passed + 1))
else
    echo "the check did not compare the undamaged models cleanly at pix_tdata[0]"
    failed=$((failed + 1))
fi

slack_case setup  late  "$work/optimistic_setup.lib" "setup pix_tdata\[0\]: model slack better by 3\.00"
slack_case hold   early "$work/optimistic_hold.lib"  "hold pix_tdata\[0\]: model slack better by 3\.00"
slack_case no_arc late  "$work/no_arc.lib"           "setup scan_out\[0\]: no figure from the model"

# A figure file with a line the check cannot read
mkdir -p "$work/slack_unread"
cp "$work/slack_good/"{flat,late,early}.txt "$work/slack_unread/"
echo "setup pix_tdata[0] n/a" >>"$work/slack_unread/early.txt"
status=0
slack_step unread compare || status=$?
expect slack_unread "$work/slack_unread_compare.log" "early.txt line [0-9]+ not understood" $status

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
