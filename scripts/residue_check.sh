#!/usr/bin/env bash
# Random check of the timing error's wrap (tests/residue_tb.sv): the residue unit and the
# correlator against the design plan's formula, three seeds of a million cycles each, and the
# same bench against a wrap that adds or subtracts FRAME_LENGTH + 1 once, which must fail.
# Then mutants of the residue unit, each built into a copy of the unit: each is listed as caught
# and must fail the bench.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/residue_check
cycles=${RESIDUE_CYCLES:-1000000}

fail() {
  echo "residue_check: FAIL, $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v vvp > /dev/null || fail "vvp is not installed"
rm -rf "$build"
mkdir -p "$build"
iverilog -g2012 -o "$build/sim" "$root/tests/residue_tb.sv" "$root/rtl/top/frame_residue.sv" \
  "$root/rtl/top/pilot_correlator.sv" > "$build/compile.log" 2>&1 || fail "the bench does not compile (see $build/compile.log)"

pids=""
for seed in 1 2 3; do
  vvp -n "$build/sim" +cycles=$cycles +seed=$seed > "$build/seed_$seed.log" 2>&1 &
  pids="$pids $!"
done
vvp -n "$build/sim" +cycles=100000 +seed=1 +fault=1 > "$build/fault.log" 2>&1 &
pids="$pids $!"
for pid in $pids; do
  wait "$pid"
done

for seed in 1 2 3; do
  log=$build/seed_$seed.log
  grep '^residue_tb: [0-9]* samples' "$log" | sed "s/^residue_tb:/seed $seed:/"
  verdict=$(grep -c '^residue_tb: PASS$' "$log")
  [ "$verdict" = 1 ] || fail "seed $seed gives no pass (see $log)"
done
grep -q '^residue_tb: FAIL$' "$build/fault.log" || fail "the bench passes a wrap that adds or subtracts once (see $build/fault.log)"
echo "fault: the bench fails a wrap that adds or subtracts FRAME_LENGTH + 1 once, as it must"

# mutants: name, expected verdict, sed expression on rtl/top/frame_residue.sv
mutants=(
  "corrected_written_unused caught s/(written_pipe\\[1\\] | written_pipe\\[2\\]) ? corrected_written : corrected_residue/corrected_residue/"
  "length_landing_ignored caught s/^    if (length_landed) begin\$/    if (1'b0) begin/"
  "pilot_enable_inverted caught s/^    if (!rst_n || written_pipe\\[0\\]) begin\$/    if (!(!rst_n || written_pipe[0])) begin/"
  "correction_soon_ignored caught s/^  assign count_dividend = correction_soon ? corrected : count_next + 21'd1;\$/  assign count_dividend = count_next + 21'd1;/"
  "landing_boundary_ignored caught s/^      count_residue <= (clear_pipe\\[2\\] \\& ~correct_pipe\\[2\\]) ? '0 : count_end;\$/      count_residue <= count_end;/"
  "seventh_multiple_dropped caught s/^      ({21{at_least\\[7\\]}} \\& less_7\\[20:0\\]);\$/      21'd0;/"
)
pids=""
for entry in "${mutants[@]}"; do
  read -r name expected expression <<< "$entry"
  mkdir -p "$build/$name"
  sed "$expression" "$root/rtl/top/frame_residue.sv" > "$build/$name/frame_residue.sv"
  cmp -s "$root/rtl/top/frame_residue.sv" "$build/$name/frame_residue.sv" && fail "mutant $name changes nothing"
  iverilog -g2012 -o "$build/$name/sim" "$root/tests/residue_tb.sv" "$build/$name/frame_residue.sv" \
    "$root/rtl/top/pilot_correlator.sv" > "$build/$name/compile.log" 2>&1 || fail "mutant $name does not compile"
  vvp -n "$build/$name/sim" +cycles=200000 +seed=1 > "$build/$name/run.log" 2>&1 &
  pids="$pids $!"
done
for pid in $pids; do
  wait "$pid"
done
for entry in "${mutants[@]}"; do
  read -r name expected expression <<< "$entry"
  log=$build/$name/run.log
  if grep -q '^residue_tb: FAIL$' "$log"; then
    verdict=caught
  elif grep -q '^residue_tb: PASS$' "$log"; then
    verdict=unseen
  else
    fail "mutant $name gives no verdict (see $log)"
  fi
  echo "mutant $name: $verdict (listed $expected)"
  [ "$verdict" = "$expected" ] || fail "mutant $name is $verdict, listed as $expected"
done
echo "residue_check: PASS"
