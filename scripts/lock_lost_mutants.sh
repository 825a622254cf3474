#!/usr/bin/env bash
# Usage: scripts/lock_lost_mutants.sh [MUTANT ...]   (default: every mutant but identity)
set -u

mutants_all="crc_read broadcast_read top_low_bits table_read no_drop_set late_clear clear_wins no_reset late_set"
mutants=${*:-$mutants_all}
jobs=${NUM_CORES:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/lock_lost_mutants

parser=rtl/top/config_parser.sv
registers=rtl/top/top_registers.sv

# Each mutant replaces one whole line. Added registers are declared in place, which
# Verilator accepts ahead of their first use.
mutate() {
  local name=$1
  case $name in
    crc_read)
      sed -i 's/^  assign read_taken = stage_pipe\[0\] & stage_top_read;$/  assign read_taken = stage_pipe[0] \& (stage_top_read | (stage_code == CODE_CRC_ERROR));/' $parser ;;
    broadcast_read)
      sed -i 's/^  assign read_taken = stage_pipe\[0\] & stage_top_read;$/  logic command_seen;\n  always_ff @(posedge clk) command_seen <= command_valid;\n  assign read_taken = command_seen \& stage_top_read;/' $parser ;;
    top_low_bits)
      sed -i 's/^  assign read_taken = stage_pipe\[0\] & stage_top_read;$/  logic stage_any_top_read;\n  always_ff @(posedge clk) if (command_valid) stage_any_top_read <= (op == OP_READ) \& is_top \& crc_ok;\n  assign read_taken = stage_pipe[0] \& stage_any_top_read;/' $parser ;;
    table_read)
      sed -i 's/^  assign read_taken = stage_pipe\[0\] & stage_top_read;$/  assign read_taken = stage_pipe[0] \& (stage_code == CODE_READ_DONE);/' $parser ;;
    no_drop_set)
      sed -i 's/^  assign lock_fell = locked_last & ~locked;$/  logic drop_last;\n  always_ff @(posedge clk) drop_last <= drop_lock;\n  assign lock_fell = locked_last \& ~locked \& ~drop_last;/' $registers ;;
    late_clear)
      sed -i 's/^  assign read_sync_status = read_taken & (read_index == INDEX_SYNC_STATUS);$/  always_ff @(posedge clk) read_sync_status <= read_taken \& (read_index == INDEX_SYNC_STATUS);/' $registers ;;
    clear_wins)
      sed -i 's/^    lock_lost <= rst_n & (lock_fell | (lock_lost & ~read_sync_status));$/    lock_lost <= rst_n \& ((lock_fell | lock_lost) \& ~read_sync_status);/' $registers ;;
    no_reset)
      sed -i 's/^    lock_lost <= rst_n & (lock_fell | (lock_lost & ~read_sync_status));$/    lock_lost <= lock_fell | (lock_lost \& ~read_sync_status);/' $registers ;;
    late_set)
      sed -i 's/^  assign lock_fell = locked_last & ~locked;$/  logic locked_older;\n  always_ff @(posedge clk) locked_older <= locked_last;\n  assign lock_fell = locked_older \& ~locked_last;/' $registers ;;
    identity)
      sed -i 's/^    lock_lost <= rst_n & (lock_fell | (lock_lost & ~read_sync_status));$/    lock_lost <= rst_n \& ((lock_lost \& ~read_sync_status) | lock_fell);/' $registers ;;
    *)
      echo "lock_lost_mutants: FAIL, unknown mutant $name" >&2
      return 1 ;;
  esac
}

# Copy with a design file that holds only the lock_lost run
prepare() {
  local copy=$1
  rm -rf "$copy"
  mkdir -p "$copy/tests/cases" "$copy/signoff" "$copy/designs"
  cp -r "$root/rtl" "$root/tb" "$copy/"
  cp "$root/tests/cases/lock_lost.scn" "$root/tests/cases/lock_lost.exp" "$copy/tests/cases/"
  cp "$root"/signoff/tarn_tda.toml "$root"/signoff/tarn_tda.common.toml "$root"/signoff/tarn_tda.limits.toml "$copy/signoff/"
  python3 - "$root/designs/tarn_tda.json" "$copy/designs/tarn_tda.json" <<'EOF'
import json
import sys
design = json.load(open(sys.argv[1]))
design["bench"]["plusargs"] = ["+case=lock_lost"]
open(sys.argv[2], "w").write(json.dumps(design, indent=2) + "\n")
EOF
}

# Prints the run's verdict: pass, fail or broken
play() {
  local copy=$1
  local log=$copy/out/bench/run.case=lock_lost.log
  (cd "$copy" && signoff run signoff/tarn_tda.toml --only bench -j "$jobs" --out "$copy/out" > "$copy/signoff.log" 2>&1)
  if [ ! -f "$log" ]; then
    echo broken
  elif grep -q '^BENCH FAIL' "$log"; then
    echo fail
  elif grep -q '^BENCH PASS' "$log"; then
    echo pass
  else
    echo broken
  fi
}

mkdir -p "$work"

# The unchanged copy must pass, or no mutant can be judged
verdict=$(prepare "$work/original" && play "$work/original")
if [ "$verdict" != pass ]; then
  echo "lock_lost_mutants: FAIL, the lock_lost run gives '$verdict' on the unchanged RTL (see $work/original/signoff.log)"
  exit 1
fi
echo "original         lock_lost passes"

survivors=""
broken=""
for name in $mutants; do
  copy=$work/$name
  prepare "$copy" || exit 1
  (cd "$copy" && mutate "$name") || exit 1

  # A sed that matched nothing leaves the copy unchanged
  if diff -q "$root/$parser" "$copy/$parser" > /dev/null && diff -q "$root/$registers" "$copy/$registers" > /dev/null; then
    echo "$(printf '%-16s' "$name") not applied: its line is not in the RTL"
    broken="$broken $name"
    continue
  fi

  verdict=$(play "$copy")
  first=$(grep -m 1 '^ERROR' "$copy/out/bench/run.case=lock_lost.log" 2>/dev/null)
  case $verdict in
    fail) echo "$(printf '%-16s' "$name") caught: $first" ;;
    pass) echo "$(printf '%-16s' "$name") SURVIVED: lock_lost passes"; survivors="$survivors $name" ;;
    *) echo "$(printf '%-16s' "$name") broken: no bench verdict (see $copy/signoff.log)"; broken="$broken $name" ;;
  esac
done

if [ -n "$survivors$broken" ]; then
  echo "lock_lost_mutants: FAIL, survived:${survivors:- none}, not judged:${broken:- none}"
  exit 1
fi
echo "lock_lost_mutants: PASS, every mutant caught ($(echo $mutants | wc -w))"
