#!/usr/bin/env bash
# ----------------------------------------------------------------------
# eco_source.sh
# Patched copy of the sources for one ECO
# ----------------------------------------------------------------------

set -euo pipefail

name=${1:?usage: eco_source.sh NAME}
root=$(cd "$(dirname "$0")/../.." && pwd -P)
cd "$root"
patches=eco/$name
out=build/$name
src=$out/src

# The frozen tree's committed files and the patches, by content
copied="rtl model tb tests/cases constraints flow/synth design.json"
files=$(git ls-files -- $copied)
list=$(ls "$patches"/*.patch 2>/dev/null) || { echo "eco_source: no patch in $patches" >&2; exit 1; }
digest=$( { for file in $files $list flow/eco/eco_source.sh flow/eco/eco_design.py; do
              echo "$file"; sha256sum <"$file"; done; } | sha256sum | cut -d' ' -f1)
if [[ -f $out/source.sha256 && $(cat "$out/source.sha256") == "$digest" ]]; then
    echo "eco_source: $src is up to date"
    exit 0
fi

# The copy's own build folder keeps its synthesis between patches
rm -rf "$src/rtl" "$src/model" "$src/tb" "$src/tests" "$src/constraints" "$src/flow" \
       "$src/design.json" "$out/design.json" "$out/source.sha256"
mkdir -p "$src/build"
ln -sfn ../../../platform "$src/build/platform"
tar -cf - $files | tar -xf - -C "$src"

for patch in $list; do
    if ! patch -p1 -d "$src" --batch --forward --fuzz=0 --no-backup-if-mismatch -r - <"$patch" >"$out/$(basename "$patch").log" 2>&1; then
        cat "$out/$(basename "$patch").log" >&2
        echo "eco_source: $patch does not apply to the frozen sources" >&2
        exit 1
    fi
    echo "eco_source: applied $patch"
done

python3 flow/eco/eco_design.py design.json "$src" >"$out/design.json"
echo "$digest" >"$out/source.sha256"
