#!/bin/bash
# Whole sign-off from this checkout: both levels to GDS, the sign-off command at each level,
# the own checks and the hand-off views
# DERIVATIVE=1k signs off tda_chain_1k and tarn_tda_1k instead, with its logs in build/signoff_all_1k.
set -uo pipefail
cd "$(dirname "$0")/.."

export NUM_CORES=${NUM_CORES:-4}
suffix=${DERIVATIVE:+_$DERIVATIVE}
chain=tda_chain$suffix
top=tarn_tda$suffix
logs=build/signoff_all$suffix
mkdir -p "$logs"
declare -A result
summary=()
failed=0

finish() {
  local name=$1 verdict=$2 note=$3
  result[$name]=$verdict
  summary+=("$(printf '%-4s  %-*s  %s' "$verdict" $((17 + ${#suffix})) "$name" "$note")")
  echo "--- $verdict $name"
  if [ "$verdict" = FAIL ]; then
    failed=$((failed + 1))
  fi
}

# one step, its output to its log, and to the terminal unless it runs in the background
run() {
  local name=$1
  shift
  log=$logs/$name.log
  started=$SECONDS
  echo "=== $name"
  if [ -n "${QUIET:-}" ]; then
    "$@" > "$log" 2>&1
    status=$?
  else
    "$@" 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
  fi
}

verdict_of() {
  local name=$1 kind=$2 verdict
  if [ "$kind" = signoff ]; then
    case "$(tail -n 1 "$log")" in
      "SIGNOFF PASS"*) verdict=PASS ;;
      "SIGNOFF OPEN"*) verdict=OPEN ;;
      *) verdict=FAIL ;;
    esac
    if [ "$status" -ne 0 ]; then
      verdict=FAIL
    fi
  elif [ "$status" -eq 0 ]; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  echo "$verdict $((SECONDS - started)) s, $log" > "$logs/$name.verdict"
}

step() {
  run "$@"
  verdict_of "$1" plain
  collect "$1"
}

# A sign-off run is judged by its verdict line, because OPEN exits 0 as well.
signoff_step() {
  run "$@"
  verdict_of "$1" signoff
  collect "$1"
}

collect() {
  local line
  line=$(cat "$logs/$1.verdict")
  finish "$1" "${line%% *}" "${line#* }"
}

# a step in the background, judged when it is collected
background() {
  local kind=$1 name=$2
  shift 2
  rm -f "$logs/$name.verdict"
  (QUIET=1 run "$name" "$@"; verdict_of "$name" "$kind") &
}

routed() {
  [ "${result[$1-route]:-}" = PASS ]
}

signoff_command() {
  echo signoff run signoff/$1.toml --record -j "$NUM_CORES" --out build/signoff/$1.signoff
}

# Partition to GDS. Its sign-off run then goes on beside the top's route, and the top's run
# waits for it, because the top's levels check reads the partition's verdict.
rm -f "$logs"/*.verdict
step $chain-route make -C flow $chain-route
if routed $chain; then
  background signoff $chain-signoff $(signoff_command $chain)
  step $top-route make -C flow $top-route
  wait
  collect $chain-signoff
else
  finish $chain-signoff FAIL "not run, $chain did not route"
  finish $top-route FAIL "not run, the partition did not route"
fi

# Top sign-off, with the own checks beside it. The idle-power check runs the sign-off command
# on both levels under build/signoff, and clock-crossings reads both levels' sign-off reports
# (its make target lists them), so both wait for the top's run. The make targets take DERIVATIVE
# from the environment.
# A level that did not route is not judged, because --record would write the figures of
# whatever older database its build folder still holds into runs/signoff.csv.
checks=(scan-shift reset-x latency rtl-vs-netlist flat-timing idle-gating strict-antenna spare-check)
if routed $top; then
  (for check in "${checks[@]}"; do QUIET=1 run $check make $check; verdict_of $check plain; done) &
  signoff_step $top-signoff $(signoff_command $top)
  wait
  for check in "${checks[@]}"; do collect $check; done
  step clock-crossings make clock-crossings
else
  finish $top-signoff FAIL "not run, $top did not route"
  for check in "${checks[@]}"; do step $check make $check; done
  finish clock-crossings FAIL "not run, $top did not route, so it has no sign-off report"
fi
step idle-power make idle-power

# hand-off views
# After a failed route, make views would start that route again and fail the same way hours later.
if routed $chain && routed $top; then
  step views make views
else
  finish views FAIL "not run, a level did not route"
fi

echo
echo "make signoff${DERIVATIVE:+-$DERIVATIVE}, NUM_CORES=$NUM_CORES"
printf '%s\n' "${summary[@]}"
echo "$failed of ${#summary[@]} steps failed"
[ "$failed" -eq 0 ]
