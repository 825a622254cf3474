#!/bin/bash
# Hand-off views of both routed levels, gathered into build/handoff with a manifest
#   scripts/handoff_views.sh [DERIVATIVE]   1k: tda_chain_1k and tarn_tda_1k into build/handoff_1k
set -uo pipefail
cd "$(dirname "$0")/.."

suffix=${1:+_$1}
out=build/handoff$suffix
rm -rf "$out"
missing=0

# Files and folders of the set keep the module names, for a derivative too.
for design in tda_chain tarn_tda; do
  level=$design$suffix
  final=build/$level/final
  views=build/$level/views
  files=(
    "$final/$design.gds"
    "$views/$design.lef"
    "$views/${design}_slow.lib" "$views/${design}_typ.lib" "$views/${design}_fast.lib"
    "$final/$design.v"
    "$final/${design}_slow.spef" "$final/${design}_typ.spef" "$final/${design}_fast.spef"
    "$final/${design}_spares.csv"
  )
  mkdir -p "$out/$design"
  for file in "${files[@]}"; do
    if [ ! -e "$file" ]; then
      echo "views: FAIL missing $file" >&2
      missing=$((missing + 1))
    elif [ ! -s "$file" ]; then
      echo "views: FAIL empty $file" >&2
      missing=$((missing + 1))
    else
      cp -p "$file" "$out/$design/" || exit 1
    fi
  done

  # SDC of each mode, with the port reference written out (scripts/resolve_sdc.tcl)
  for mode in func shift; do
    if ! PROJECT_DIR=$PWD LEVEL=$level PARTITION_VIEWS=$PWD/build/tda_chain$suffix/views \
        INPUT=$final/$design.odb SDC=constraints/${design}_$mode.sdc SPEF=$final/${design}_slow.spef \
        RESOLVED=$out/$design/${design}_$mode.sdc \
        openroad -exit -no_init -threads "${NUM_CORES:-4}" scripts/resolve_sdc.tcl > "$out/resolve_${level}_$mode.log" 2>&1; then
      tail -3 "$out/resolve_${level}_$mode.log" >&2
      echo "views: FAIL SDC of $level in $mode not resolved" >&2
      missing=$((missing + 1))
    fi
  done
done

# An incomplete set gets no manifest, so that it cannot be taken for a hand-off.
if [ "$missing" -gt 0 ]; then
  exit 1
fi

# manifest
manifest=$out/MANIFEST.txt
(
  cd "$out" || exit 1
  echo "# sha256, bytes and file of each hand-off view, written by scripts/handoff_views.sh"
  for file in */*; do
    [ -f "$file" ] || continue
    sum=$(sha256sum "$file") || exit 1
    size=$(stat -c %s "$file") || exit 1
    echo "${sum%% *}  $size  $file"
  done
) > "$manifest.tmp" || exit 1
mv "$manifest.tmp" "$manifest"
echo "views: $(grep -vc '^#' "$manifest") files in $out, listed in $manifest"
