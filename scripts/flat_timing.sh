#!/bin/bash
# Flat timing across both levels: func and shift at the slow and fast corners, then the port table
#   scripts/flat_timing.sh [LEVEL]    routed top from build/LEVEL/final
#   FLAT_SOURCE=placed                an estimate from the placed top instead
set -euo pipefail
cd "$(dirname "$0")/.."

# The derivative's top (tarn_tda_1k) holds its own partition (tda_chain_1k) and writes build/flat_timing_1k.
level=${1:-tarn_tda}
suffix=${level#tarn_tda}
out=${FLAT_OUT:-build/flat_timing$suffix}
top=build/$level
partition=build/tda_chain$suffix/final
source_kind=${FLAT_SOURCE:-final}

export FLAT_OUT=$out
export FLAT_PARTITION_NETLIST=${FLAT_PARTITION_NETLIST:-$partition/tda_chain.v}
export FLAT_PARTITION_SPEF=${FLAT_PARTITION_SPEF:-$partition/tda_chain_CORNER.spef}
# Loaded drivers without parasitics that a session accepts before it fails
export FLAT_UNANNOTATED_LIMIT=${FLAT_UNANNOTATED_LIMIT:-10}
# A session takes about two minutes.
limit=${FLAT_TIMEOUT:-1800}

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# placed top
if [ "$source_kind" = placed ]; then
  echo "flat_timing: ESTIMATE from the placed top $top/10_detail_place.odb"
  export FLAT_ESTIMATE=1
  export FLAT_TOP_DB=$top/10_detail_place.odb
  export FLAT_TOP_NETLIST=$out/tarn_tda_placed.v
  export FLAT_TOP_SPEF=$out/tarn_tda_placed.spef
  FLAT_STEP=estimate timeout $limit openroad -no_splash -no_init -threads 1 -exit scripts/flat_timing.tcl > "$out/estimate.log" 2>&1 \
    || { tail -5 "$out/estimate.log"; echo "flat_timing: FAIL placed top estimate ($out/estimate.log)"; exit 1; }
  [ -s "$FLAT_TOP_NETLIST" ] && [ -s "$FLAT_TOP_SPEF" ] \
    || { echo "flat_timing: FAIL the placed top estimate wrote no netlist or SPEF ($out/estimate.log)"; exit 1; }
elif [ "$source_kind" = final ]; then
  if [ ! -e $top/final/tarn_tda.v ]; then
    echo "flat_timing: FAIL no routed top, $top/final/tarn_tda.v is missing (FLAT_SOURCE=placed estimates from the placed top)"
    exit 1
  fi
  export FLAT_ESTIMATE=0
  export FLAT_TOP_NETLIST=$top/final/tarn_tda.v
  export FLAT_TOP_SPEF=$top/final/tarn_tda_CORNER.spef
else
  echo "flat_timing: FAIL FLAT_SOURCE is final or placed, not $source_kind"
  exit 1
fi

# one session for each mode and corner, one thread each
sessions=(func_slow func_fast shift_slow shift_fast)
declare -A pid_of
for session in "${sessions[@]}"; do
  FLAT_STEP=time FLAT_MODE=${session%_*} FLAT_CORNER=${session#*_} \
    timeout $limit sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$out/$session.log" 2>&1 &
  pid_of[$session]=$!
done

# A session that wrote its marker has measured, and its exit status is its verdict on slack.
# sta can end on a Tcl error with status 0, so a session without the marker has not measured.
status=0
measured=1
for session in "${sessions[@]}"; do
  code=0
  wait "${pid_of[$session]}" || code=$?
  log=$out/$session.log
  grep -h '^flat_timing:' "$log" || true
  if [ $code -eq 124 ]; then
    echo "flat_timing: FAIL session ${session/_/ } timed out after $limit s ($log)"
    measured=0
  elif [ ! -e "$out/$session/done" ]; then
    grep -h -m3 '^Error' "$log" || true
    echo "flat_timing: FAIL session ${session/_/ } ended with status $code before writing its tables ($log)"
    measured=0
  elif [ $code -ne 0 ]; then
    echo "flat_timing: FAIL session ${session/_/ } ended with status $code ($log)"
    status=1
  fi
done
[ $measured -eq 1 ] || exit 1

# The table step judges every session again, with every partition pin, and writes the tables
# even when a session has failed on slack.
FLAT_STEP=table tclsh scripts/flat_timing.tcl || status=1
elapsed=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
  echo "flat_timing: FAIL $source_kind top, $elapsed s; tables in $out/summary.txt and $out/ports.tsv"
  exit 1
fi
echo "flat_timing: PASS $source_kind top, $elapsed s; tables in $out/summary.txt and $out/ports.tsv"
