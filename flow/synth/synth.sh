#!/usr/bin/env bash
# ----------------------------------------------------------------------
# synth.sh
# ORFS synthesis of nuc_engine into build/synth
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd -P)
design_json=$(realpath -m "${NUC_DESIGN_JSON:-$root/design.json}")
threads=${NUM_CORES:-4}
out=$root/build/synth
work=$out/orfs
variant=base
results=$work/results/asap7/nuc_engine/$variant
reports=$work/reports/asap7/nuc_engine/$variant

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"

# The platform's list plus DFFHQx4, which has no scan twin. It goes on the
# command line because the platform's config.mk overwrites DONT_USE_CELLS.
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

# Inputs by content
sources=$(python3 "$root/flow/synth/rtl_files.py" "$root" files "$design_json")
inputs="$design_json $sources $root/constraints/nuc_engine.sdc $root/flow/synth/config.mk
        $root/flow/synth/synth.sh $root/flow/synth/rtl_files.py $root/flow/synth/cell_report.tcl
        $root/flow/synth/keep_registers.tcl $root/flow/synth/insert_buffers.py
        $root/build/platform/asap7.sha256"
digest=$( { for file in $inputs; do echo "${file#"$root"/}"; sha256sum <"$file"; done
            echo "$dont_use"; echo "$FLOW_HOME"; yosys -V; openroad -version; } | sha256sum | cut -d' ' -f1)

if [[ -f $out/nuc_engine.v && -f $out/inputs.sha256 && $(cat "$out/inputs.sha256") == "$digest" ]]; then
    echo "synth: build/synth/nuc_engine.v is up to date"
    exit 0
fi

# ORFS decides by file dates, so a change of content starts from scratch
rm -rf "$work" "$out/nuc_engine.v" "$out/nuc_engine.odb" "$out/nuc_engine.sdc" "$out/inputs.sha256"
mkdir -p "$work"

# Yosys runs on one thread. With its thread pool, the heap layout and so
# any order that follows memory addresses can change from run to run.
orfs() {
    env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS -u MAKELEVEL \
        YOSYS_MAX_THREADS=1 \
        make -f "$FLOW_HOME/Makefile" \
        DESIGN_CONFIG="$root/flow/synth/config.mk" \
        NUC_ROOT="$root" \
        NUC_DESIGN_JSON="$design_json" \
        WORK_HOME="$work" \
        FLOW_VARIANT="$variant" \
        NUM_CORES="$threads" \
        YOSYS_EXE="$(command -v yosys)" \
        OPENROAD_EXE="$(command -v openroad)" \
        DONT_USE_CELLS="$dont_use" \
        "$@"
}

orfs "$results/1_2_yosys.v"

# Source attributes
# SYNTH_REPEATABLE_BUILD drops those of the RTL, but Yosys's techmap
# writes its own, which name techmap.v by the folder Yosys is installed
# in. They are deleted, so that an installation elsewhere writes the same
# netlist.
sed -i '/^ *(\* src = ".*" \*)$/d' "$results/1_2_yosys.v"
if grep -q 'src = ' "$results/1_2_yosys.v"; then
    echo "synth: a source attribute is left in 1_2_yosys.v" >&2
    exit 1
fi

# Pass-through buffers
# Yosys's splitnets orders the wires it splits by memory address, and the
# heap layout moves with the length of paths and with the locale, so
# Yosys's own buffers were numbered in another order in another folder
# or on another machine. Yosys leaves these connections as assign
# statements (SYNTH_INSBUF=0), and they become buffers here, sorted by
# the net they drive.
buffer=$(orfs print-MIN_BUF_CELL_AND_PORTS | sed -n 's/^MIN_BUF_CELL_AND_PORTS: *//p')
if [[ $(wc -w <<<"$buffer") -ne 3 ]]; then
    echo "synth: no buffer cell and pins from ORFS (MIN_BUF_CELL_AND_PORTS '$buffer')" >&2
    exit 1
fi
# shellcheck disable=SC2086
python3 "$root/flow/synth/insert_buffers.py" "$results/1_2_yosys.v" --buffer $buffer

orfs synth

cp "$results/1_2_yosys.v" "$out/nuc_engine.v"
cp "$results/1_synth.odb" "$out/nuc_engine.odb"
cp "$results/1_synth.sdc" "$out/nuc_engine.sdc"

# Cell count, area and threshold voltage mix
openroad -no_init -no_splash -exit -threads "$threads" "$root/flow/synth/cell_report.tcl" \
    | tee "$out/cells.txt"

echo "$digest" >"$out/inputs.sha256"
