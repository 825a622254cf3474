#!/bin/bash
# Flat timing across both levels: func and shift at the slow and fast corners, then the port table
#   scripts/flat_timing.sh [LEVEL]    routed top if build/LEVEL/final holds its netlist, else the placed one
#   FLAT_SOURCE=final|placed          force one of them
set -euo pipefail
cd "$(dirname "$0")/.."

# The derivative's top (tarn_tda_1k) holds its own partition (tda_chain_1k) and writes build/flat_timing_1k.
level=${1:-tarn_tda}
suffix=${level#tarn_tda}
out=${FLAT_OUT:-build/flat_timing$suffix}
top=build/$level
partition=build/tda_chain$suffix/final
source_kind=${FLAT_SOURCE:-auto}
if [ "$source_kind" = auto ]; then
  if [ -e $top/final/tarn_tda.v ]; then source_kind=final; else source_kind=placed; fi
fi

export FLAT_OUT=$out
export FLAT_PARTITION_NETLIST=${FLAT_PARTITION_NETLIST:-$partition/tda_chain.v}
export FLAT_PARTITION_SPEF=${FLAT_PARTITION_SPEF:-$partition/tda_chain_CORNER.spef}
# Loaded drivers without parasitics that a session accepts before it fails
export FLAT_UNANNOTATED_LIMIT=${FLAT_UNANNOTATED_LIMIT:-10}

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# placed top
if [ "$source_kind" = placed ]; then
  echo "flat_timing: ESTIMATE from the placed top $top/10_detail_place.odb (no routed top yet)"
  export FLAT_ESTIMATE=1
  export FLAT_TOP_DB=$top/10_detail_place.odb
  export FLAT_TOP_NETLIST=$out/tarn_tda_placed.v
  export FLAT_TOP_SPEF=$out/tarn_tda_placed.spef
  FLAT_STEP=estimate openroad -no_splash -no_init -threads 1 -exit scripts/flat_timing.tcl > "$out/estimate.log" 2>&1 \
    || { tail -5 "$out/estimate.log"; echo "flat_timing: FAIL placed top estimate ($out/estimate.log)"; exit 1; }
elif [ "$source_kind" = final ]; then
  export FLAT_ESTIMATE=0
  export FLAT_TOP_NETLIST=$top/final/tarn_tda.v
  export FLAT_TOP_SPEF=$top/final/tarn_tda_CORNER.spef
else
  echo "flat_timing: FAIL FLAT_SOURCE is final or placed, not $source_kind"
  exit 1
fi

# one session for each mode and corner, one thread each
pids=()
for mode in func shift; do
  for corner in slow fast; do
    FLAT_STEP=time FLAT_MODE=$mode FLAT_CORNER=$corner sta -no_splash -threads 1 -exit scripts/flat_timing.tcl \
      > "$out/${mode}_$corner.log" 2>&1 &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
for mode in func shift; do
  for corner in slow fast; do
    log=$out/${mode}_$corner.log
    grep -h '^flat_timing:' "$log" || true
    # sta reports a Tcl error and still exits 0, so the session's own marker decides
    if [ ! -e "$out/${mode}_$corner/done" ]; then
      grep -h -m3 '^Error' "$log" || true
      echo "flat_timing: FAIL session $mode $corner ($log)"
      status=1
    fi
  done
done
[ $status -eq 0 ] || exit 1

FLAT_STEP=table tclsh scripts/flat_timing.tcl
echo "flat_timing: $source_kind top, $(( $(date +%s) - start )) s; tables in $out/summary.txt and $out/ports.tsv"
