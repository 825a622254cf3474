#!/bin/bash
# Whole sign-off from this checkout: both levels to GDS, the sign-off command at each level,
# the own checks and the hand-off views
set -uo pipefail
cd "$(dirname "$0")/.."

export NUM_CORES=${NUM_CORES:-4}
logs=build/signoff_all
mkdir -p "$logs"
declare -A result
summary=()
failed=0

finish() {
  local name=$1 verdict=$2 note=$3
  result[$name]=$verdict
  summary+=("$(printf '%-4s  %-17s  %s' "$verdict" "$name" "$note")")
  echo "--- $verdict $name"
  if [ "$verdict" = FAIL ]; then
    failed=$((failed + 1))
  fi
}

# one step, its output to the terminal and to its log
run() {
  local name=$1
  shift
  log=$logs/$name.log
  started=$SECONDS
  echo "=== $name"
  "$@" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
}

step() {
  run "$@"
  if [ "$status" -eq 0 ]; then
    finish "$1" PASS "$((SECONDS - started)) s, $log"
  else
    finish "$1" FAIL "$((SECONDS - started)) s, $log"
  fi
}

# A sign-off run is judged by its verdict line, because OPEN exits 0 as well.
signoff_step() {
  local verdict
  run "$@"
  case "$(tail -n 1 "$log")" in
    "SIGNOFF PASS"*) verdict=PASS ;;
    "SIGNOFF OPEN"*) verdict=OPEN ;;
    *) verdict=FAIL ;;
  esac
  if [ "$status" -ne 0 ]; then
    verdict=FAIL
  fi
  finish "$1" "$verdict" "$((SECONDS - started)) s, $log"
}

routed() {
  [ "${result[$1-route]:-}" = PASS ]
}

# both levels to GDS
step tda_chain-route make -C flow tda_chain-route
if routed tda_chain; then
  step tarn_tda-route make -C flow tarn_tda-route
else
  finish tarn_tda-route FAIL "not run, the partition did not route"
fi

# sign-off command, partition first
# A level that did not route is not judged, because --record would write the figures of
# whatever older database its build folder still holds into runs/signoff.csv.
for level in tda_chain tarn_tda; do
  if routed $level; then
    signoff_step $level-signoff signoff run signoff/$level.toml --record -j "$NUM_CORES" --out build/signoff/$level.signoff
  else
    finish $level-signoff FAIL "not run, $level did not route"
  fi
done

# own checks
for check in scan-shift reset-x latency rtl-vs-netlist flat-timing idle-power strict-antenna; do
  step $check make $check
done

# hand-off views
# After a failed route, make views would start that route again and fail the same way hours later.
if routed tda_chain && routed tarn_tda; then
  step views make views
else
  finish views FAIL "not run, a level did not route"
fi

echo
echo "make signoff, NUM_CORES=$NUM_CORES"
printf '%s\n' "${summary[@]}"
echo "$failed of ${#summary[@]} steps failed"
[ "$failed" -eq 0 ]
