#!/usr/bin/env bash
# Usage: scripts/frame_scenarios.sh [LEVEL]   (tarn_tda or tarn_tda_1k, default tarn_tda)
set -u

# switch points at frame boundaries and the timing error's wrap
scenarios="length_cut correction_last_cycle correction_second_last_cycle counter_wrap_events length_write_at_count length_write_above_count error_wrap_far pilot_above_length pilot_write_tracked pilot_write_acquired length_write_acquired"

# Listed misses: runs that the design is known to fail (verification plan, Frame boundary runs
# outside the sign-off bench). They still run. A miss that fails is reported and allowed, and one
# that passes fails the script, so that the list stays true. None is listed now.
misses=""

level=${1:-tarn_tda}
jobs=${NUM_CORES:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
copy=$root/build/frame_scenarios/$level
start=$SECONDS

fail() {
  echo "frame_scenarios: FAIL on $level, $*"
  exit 1
}

# inputs
command -v signoff > /dev/null || fail "the signoff command is not installed"
for file in designs/$level.json signoff/$level.toml signoff/$level.common.toml signoff/$level.limits.toml; do
  [ -f "$root/$file" ] || fail "$file is missing"
done
for name in $scenarios; do
  for file in tests/cases/$name.scn tests/cases/$name.exp; do
    [ -f "$root/$file" ] || fail "$file is missing"
  done
done

# Copy with a design file that holds only these runs
rm -rf "$copy"
mkdir -p "$copy/tests/cases" "$copy/signoff" "$copy/designs"
cp -r "$root/rtl" "$root/tb" "$copy/" || fail "the sources could not be copied"
for name in $scenarios; do
  cp "$root/tests/cases/$name.scn" "$root/tests/cases/$name.exp" "$copy/tests/cases/"
done
cp "$root/signoff/$level.toml" "$root/signoff/$level.common.toml" "$root/signoff/$level.limits.toml" "$copy/signoff/"
python3 - "$root/designs/$level.json" "$copy/designs/$level.json" $scenarios <<'EOF' || fail "designs/$level.json could not be rewritten"
import json
import sys
design = json.load(open(sys.argv[1]))
design["bench"]["plusargs"] = ["+case=" + name for name in sys.argv[3:]]
open(sys.argv[2], "w").write(json.dumps(design, indent=2) + "\n")
EOF

# bench on the copy
(cd "$copy" && signoff run "signoff/$level.toml" --only bench -j "$jobs" --out "$copy/out") > "$copy/signoff.log" 2>&1
status=$?

# verdict of each run
failed=""
unjudged=""
missed=""
for name in $scenarios; do
  log=$copy/out/bench/run.case=$name.log
  verdict=$(grep '^BENCH \(PASS\|FAIL\)' "$log" 2>/dev/null | tail -n 1)
  listed=no
  case " $misses " in *" $name "*) listed=yes ;; esac
  case $verdict:$listed in
    "BENCH PASS:no")
      echo "$(printf '%-30s' "$name") pass" ;;
    "BENCH PASS:yes")
      echo "$(printf '%-30s' "$name") FAIL, passes but is listed as a miss"
      failed="$failed $name" ;;
    "BENCH FAIL"*:yes)
      echo "$(printf '%-30s' "$name") MISS (listed), $(grep -m 1 '^ERROR' "$log")"
      missed="$missed $name" ;;
    "BENCH FAIL"*)
      echo "$(printf '%-30s' "$name") FAIL, $(grep -m 1 '^ERROR' "$log")"
      failed="$failed $name" ;;
    *)
      echo "$(printf '%-30s' "$name") FAIL, no bench verdict (see $log)"
      unjudged="$unjudged $name" ;;
  esac
done

# The command's verdict must agree, since it also judges the instance, clocks and reset.
bench=$(grep '^[A-Z]* *bench ' "$copy/signoff.log")
summary=$(tail -n 1 "$copy/signoff.log")
case $summary in
  "SIGNOFF "*) ;;
  *) fail "no sign-off verdict line (see $copy/signoff.log)" ;;
esac
[ -n "$bench" ] || fail "no bench line in $copy/signoff.log"
echo "$bench"
if [ -n "$failed$unjudged" ]; then
  fail "failed:${failed:- none}, no verdict:${unjudged:- none}"
fi
# With a listed miss the command fails its bench, and on nothing else.
if [ -n "$missed" ]; then
  case $bench in
    FAIL*) ;;
    *) fail "the bench check gives ${bench%%  *} with the listed misses failing (see $copy/signoff.log)" ;;
  esac
  case $summary in
    "SIGNOFF FAIL"*"failed: bench;"*) ;;
    *) fail "${summary%% (*} (see $copy/signoff.log)" ;;
  esac
else
  case $bench in
    PASS*) ;;
    *) fail "the bench check gives ${bench%%  *} (see $copy/signoff.log)" ;;
  esac
  case $summary in
    "SIGNOFF PARTIAL"*) ;;
    *) fail "${summary%% (*} (see $copy/signoff.log)" ;;
  esac
  [ "$status" -eq 0 ] || fail "signoff exits with $status"
fi
echo "frame_scenarios: PASS on $level, $(echo $scenarios | wc -w) runs ($((SECONDS - start)) s), listed misses:${missed:- none}"
