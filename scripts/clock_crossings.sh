#!/bin/bash
# Crossings between ungated and gated clock sinks in the partition, the top and the flat block, with clock figures
#   scripts/clock_crossings.sh [--chain-final DIR] [--top-final DIR] [--chain-stages DIR] [--top-stages DIR]
#                              [--signoff DIR] [--chain-level LEVEL] [--top-level LEVEL] --out DIR
set -uo pipefail
cd "$(dirname "$0")/.."
project=$(pwd)

fail() {
  echo "clock_crossings: FAIL $*"
  exit 1
}

chain_final=build/tda_chain/final
top_final=build/tarn_tda/final
chain_stages=
top_stages=
signoff=
out=
chain_level=tda_chain
top_level=tarn_tda
while [ $# -gt 0 ]; do
  case $1 in
    --chain-final) chain_final=$2; shift 2 ;;
    --top-final) top_final=$2; shift 2 ;;
    --chain-stages) chain_stages=$2; shift 2 ;;
    --top-stages) top_stages=$2; shift 2 ;;
    --signoff) signoff=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --chain-level) chain_level=$2; shift 2 ;;
    --top-level) top_level=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
[ -n "$out" ] || fail "--out is missing"
[ $# -eq 0 ] || fail "unknown arguments $*"
chain_final=$(realpath -m "$chain_final")
top_final=$(realpath -m "$top_final")
chain_stages=$(realpath -m "${chain_stages:-$chain_final/..}")
top_stages=$(realpath -m "${top_stages:-$top_final/..}")
views=$(realpath -m "$chain_final/../views")
threads=${CROSSING_THREADS:-2}
jobs=${CROSSING_JOBS:-2}

# inputs
for file in $chain_final/tda_chain.{odb,v} $chain_final/tda_chain_{slow,typ,fast}.spef \
            $top_final/tarn_tda.{odb,v} $top_final/tarn_tda_{slow,typ,fast}.spef \
            $views/tda_chain_{slow,typ,fast}.lib; do
  [ -r "$file" ] || fail "missing file $file"
done
if [ -n "$signoff" ]; then
  for level in $chain_level $top_level; do
    [ -r "$signoff/$level.signoff/report.json" ] || fail "missing file $signoff/$level.signoff/report.json"
  done
fi

rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
start=$(date +%s)

# hold-cell tables in folders of links, so that hold_cells.tcl writes its table under out
for level in $chain_level $top_level; do
  if [ $level = $chain_level ]; then stages=$chain_stages final=$chain_final; else stages=$top_stages final=$top_final; fi
  mkdir -p "$out/hold_cells/$level"
  for stage in 10_detail_place 13_cts 14_global_route 15_detail_route 16_eco; do
    [ -r "$stages/$stage.odb" ] || fail "missing file $stages/$stage.odb (hold cells by stage)"
    ln -s "$stages/$stage.odb" "$out/hold_cells/$level/$stage.odb"
  done
  ln -s "$final" "$out/hold_cells/$level/final"
done

# sessions, longest first
export PROJECT_DIR=$project PARTITION_VIEWS=$views
names=() commands=()
add() { names+=("$1"); commands+=("$2"); }
for corner in slow fast; do
  add "flat_$corner" "FLAT_STEP=time FLAT_MODE=func FLAT_CORNER=$corner FLAT_ESTIMATE=0 FLAT_OUT=$out/flat \
    FLAT_UNANNOTATED_LIMIT=\${FLAT_UNANNOTATED_LIMIT:-10} FLAT_PARTITION_NETLIST=$chain_final/tda_chain.v \
    FLAT_PARTITION_SPEF=$chain_final/tda_chain_CORNER.spef FLAT_TOP_NETLIST=$top_final/tarn_tda.v \
    FLAT_TOP_SPEF=$top_final/tarn_tda_CORNER.spef FLAT_EXTRA=scripts/clock_crossings.tcl \
    CROSSING_STEP=time CROSSING_CONTEXT=flat CROSSING_CORNER=$corner CROSSING_SESSION=$out/flat/$corner \
    sta -no_splash -threads $threads -exit scripts/flat_timing.tcl"
done
for level in $top_level $chain_level; do
  add "hold_cells_$level" "LEVEL=$level BUILD=$out/hold_cells/$level \
    openroad -no_splash -no_init -threads $threads -exit scripts/hold_cells.tcl"
done
for corner in slow fast; do
  add "top_$corner" "CROSSING_STEP=time CROSSING_CONTEXT=top CROSSING_LEVEL=$top_level CROSSING_CORNER=$corner \
    CROSSING_SESSION=$out/top/$corner CROSSING_DATABASE=$top_final/tarn_tda.odb CROSSING_SPEF=$top_final/tarn_tda_$corner.spef \
    openroad -no_splash -no_init -threads $threads -exit scripts/clock_crossings.tcl"
  add "partition_$corner" "CROSSING_STEP=time CROSSING_CONTEXT=partition CROSSING_LEVEL=$chain_level CROSSING_CORNER=$corner \
    CROSSING_SESSION=$out/partition/$corner CROSSING_DATABASE=$chain_final/tda_chain.odb \
    CROSSING_SPEF=$chain_final/tda_chain_$corner.spef \
    openroad -no_splash -no_init -threads $threads -exit scripts/clock_crossings.tcl"
done
for corner in slow typ fast; do
  add "insertion_$corner" "CLOCK_LEVEL=$top_level CLOCK_CORNER=$corner CLOCK_DATABASE=$top_final/tarn_tda.odb CLOCK_SPEF=$top_final/tarn_tda_$corner.spef \
    openroad -no_splash -no_init -threads $threads -exit scripts/clock_insertion.tcl"
done

run() {
  local name=$1 command=$2 begin
  begin=$(date +%s)
  bash -c "$command" > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
  echo "$name $(( $(date +%s) - begin )) s" >> "$out/times.txt"
}
for index in "${!names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  run "${names[$index]}" "${commands[$index]}" &
done
wait
cat "$out/times.txt"

# session results
# openroad and sta can end a session with a Tcl error and still exit 0, so each session's own
# output decides.
status=0
for name in "${names[@]}"; do
  log=$out/$name.log
  grep -h '^clock_crossings: FAIL\|^flat_timing: FAIL\|^hold_cells: \|^clock_insertion: FAIL' "$log" | grep -v '^hold_cells: [a-z0-9_]*, ' || true
  case $name in
    flat_*|top_*|partition_*) context=${name%_*} corner=${name##*_}; marker=$out/$context/$corner/done ;;
    *) marker= ;;
  esac
  ok=1
  [ "$(cat "$out/$name.status")" = 0 ] || ok=0
  [ -z "$marker" ] || [ -e "$marker" ] || ok=0
  case $name in
    hold_cells_*) grep -q "^hold_cells: ${name#hold_cells_}, [0-9]* hold cells" "$log" || ok=0 ;;
    insertion_*) grep -q '^registers [0-9]* [0-9.]* [0-9.]* [0-9.]*$' "$log" || ok=0 ;;
  esac
  if [ $ok = 0 ]; then
    grep -h -m3 '^Error\|^\[ERROR' "$log" || true
    echo "clock_crossings: FAIL session $name ($log)"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

# clock figures
: > "$out/clock.tsv"
for corner in slow typ fast; do
  mean=$(awk '$1 == "registers" && NF == 5 {print $4}' "$out/insertion_$corner.log")
  [[ $mean =~ ^[0-9]+\.[0-9]+$ ]] || fail "insertion delay at $corner does not parse: '$mean'"
  printf 'mean register insertion delay, %s (ns)\t%.3f\n' "$corner" "$mean" >> "$out/clock.tsv"
done
if [ -n "$signoff" ]; then
  for level in $chain_level $top_level; do
    skew=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["port_skew_ns"])' \
      "$signoff/$level.signoff/report.json") || fail "no figures.port_skew_ns in $signoff/$level.signoff/report.json"
    [[ $skew =~ ^-?[0-9]+(\.[0-9]+)?([eE]-?[0-9]+)?$ ]] || fail "port skew of $level does not parse: '$skew'"
    printf 'port skew at port registers, %s (ns)\t%.3f\n' "$level" "$skew" >> "$out/clock.tsv"
  done
fi

CROSSING_STEP=table CROSSING_OUT=$out CROSSING_CONTEXTS="partition top flat" CROSSING_LEVELS="$chain_level $top_level" tclsh scripts/clock_crossings.tcl \
  || fail "summary tables"
echo "clock_crossings: PASS $(( $(date +%s) - start )) s; summaries in $out/summary.txt and $out/*/summary.txt"
