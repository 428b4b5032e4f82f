#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_views.sh
# Read-back of the hand-off SDC and timing models
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=${VIEW_DIR:-$root/build/views}
work=${CHECK_VIEWS_WORK:-$root/build/checks/views}
liberty=${CHECK_LIBERTY:-${PNR_LIBERTY_SS:-}}
modes=(func shift)
read -r -a models <<<"${VIEW_MODELS:-func:SS func:TT func:FF shift:SS shift:FF}"
openroad=(openroad -exit -no_init -no_splash -threads 2)
sta=(sta -no_init -no_splash -exit)

fail() {
    echo "FAIL  check_views: $*"
    exit 1
}

[[ -n $liberty ]] || fail "no Liberty files given (CHECK_LIBERTY or PNR_LIBERTY_SS)"
[[ -d $views ]] || fail "no views in $views: run make views first"
mkdir -p "$work"
failed=()

# A step that passes prints its verdict, one that fails its misses
step() {
    local name=$1 status=0
    shift
    "$@" >"$work/$name.log" 2>&1 || status=$?
    if [[ $status -eq 0 ]] && grep -q '^PASS' "$work/$name.log"; then
        grep '^PASS' "$work/$name.log" | tail -n 1
    else
        grep -E '^(FAIL|MISS)' "$work/$name.log" || tail -n 3 "$work/$name.log"
        failed+=("$name")
        return 1
    fi
}

# ----------------------------------------------------------------------
# SDC of each mode
# ----------------------------------------------------------------------

for mode in "${modes[@]}"; do
    step "sdc_$mode" env CHECK_MODE="$mode" VIEW_DIR="$views" CHECK_LIBERTY="$liberty" \
        "${sta[@]}" "$root/scripts/check_view_sdc.tcl"
done

# ----------------------------------------------------------------------
# Timing model of each mode and corner
# ----------------------------------------------------------------------

# The figures of the routed database come from OpenROAD, two sessions of
# two threads at a time. The models are read back in OpenSTA as a min and
# max pair, then each on its own.
reference() {
    local name=$1 mode=$2 corner=$3 status=0
    env CHECK_MODE="$mode" CHECK_CORNER="$corner" CHECK_WORK="$work/$name" \
        CHECK_LIBERTY="${liberty//_SS_/_${corner}_}" \
        "${openroad[@]}" "$root/scripts/view_model_reference.tcl" >"$work/reference_$name.out" 2>&1 || status=$?
    echo $status >"$work/reference_$name.status"
}

for model in "${models[@]}"; do
    while [[ $(jobs -rp | wc -l) -ge 2 ]]; do
        wait -n || true
    done
    rm -f "$work/reference_${model/:/_}.status"
    reference "${model/:/_}" "${model%:*}" "${model#*:}" &
done
wait

for model in "${models[@]}"; do
    name=${model/:/_}
    step "reference_$name" bash -c "cat '$work/reference_$name.out'; exit \$(cat '$work/reference_$name.status')" \
        || continue
    late=$views/nuc_engine_$name.lib
    early=$views/nuc_engine_${name}_early.lib
    step "model_$name" env CHECK_MODEL_LATE="$late" CHECK_MODEL_EARLY="$early" CHECK_WORK="$work/$name" \
        "${sta[@]}" "$root/scripts/check_view_model.tcl"
    step "model_${name}_late" env CHECK_MODEL_LATE="$late" CHECK_WORK="$work/$name" \
        "${sta[@]}" "$root/scripts/check_view_model.tcl"
    step "model_${name}_early" env CHECK_MODEL_EARLY="$early" CHECK_WORK="$work/$name" \
        "${sta[@]}" "$root/scripts/check_view_model.tcl"
done

# ----------------------------------------------------------------------
# Port slacks of each model against the flat view
# ----------------------------------------------------------------------

# Plain OpenSTA sessions that share no script with the model writer: the
# flat view with the corner's Liberty and the view SPEF, then each model
# in a one-cell top, under the mode's hand-off SDC. The ideal-driver runs
# are judged, those with the SDC's driving cells only shown. Four chains
# of two threads run at a time.
slack_chain() {
    local name=$1 mode=$2 corner=$3 drivers=$4 folder=$work/slack/$1 status=0 stage
    mkdir -p "$folder"
    for stage in flat late early compare; do
        env CHECK_STEP=$stage CHECK_MODE="$mode" CHECK_CORNER="$corner" CHECK_DRIVERS="$drivers" \
            CHECK_WORK="$folder" VIEW_DIR="$views" CHECK_LIBERTY="${liberty//_SS_/_${corner}_}" \
            "${sta[@]}" -threads 2 "$root/scripts/check_view_slack.tcl" >"$folder/$stage.log" 2>&1 || status=$?
        cat "$folder/$stage.log"
        if [[ $status -ne 0 ]] || ! grep -q '^PASS' "$folder/$stage.log"; then
            status=1
            break
        fi
    done >"$work/slack_$name.out"
    echo $status >"$work/slack_$name.status"
}

chains=()
for model in "${models[@]}"; do
    for drivers in ideal sdc; do
        chains+=("${model/:/_}_$drivers")
        while [[ $(jobs -rp | wc -l) -ge 4 ]]; do
            wait -n || true
        done
        rm -f "$work/slack_${model/:/_}_$drivers.status"
        slack_chain "${model/:/_}_$drivers" "${model%:*}" "${model#*:}" $drivers &
    done
done
wait

for name in "${chains[@]}"; do
    step "slack_$name" bash -c "cat '$work/slack_$name.out'; exit \$(cat '$work/slack_$name.status')"
done

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if [[ ${#failed[@]} -gt 0 ]]; then
    echo "FAIL  check_views: ${failed[*]} (logs in $work)"
    exit 1
fi
echo "PASS  check_views: ${#modes[@]} SDC and ${#models[@]} timing model pairs read back, port slacks\
 of every model within tolerance of the flat view (logs in $work)"
