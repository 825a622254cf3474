#!/bin/bash
# Judgment of flat_timing.tcl on the session reports in tests/cases/flat_timing
# Every case but pass replaces one report of the passing set, and must fail with its own line.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/flat_timing
out=${FLAT_FAULTS_OUT:-build/flat_timing_faults}
rm -rf "$out"
mkdir -p "$out"
wrong=0

expect() {
  local name=$1 message=$2 status verdict
  cp -r $cases/pass "$out/$name"
  if [ $name != pass ]; then
    cp -r $cases/$name/. "$out/$name"
  fi
  FLAT_STEP=table FLAT_OUT=$out/$name tclsh scripts/flat_timing.tcl > "$out/$name.log" 2>&1
  status=$?
  if [ -z "$message" ]; then
    if [ $status -eq 0 ] && ! grep -q FAIL "$out/$name.log"; then verdict="pass as expected"; else verdict=WRONG; fi
  elif [ $status -eq 1 ] && grep -qF "flat_timing: FAIL $message" "$out/$name.log"; then
    verdict="fail as expected"
  else
    verdict=WRONG
  fi
  echo "flat_timing_faults: $name: status $status, $verdict"
  grep -h '^flat_timing: FAIL' "$out/$name.log" | sed 's/^/    /'
  if [ "$verdict" = WRONG ]; then
    tail -5 "$out/$name.log"
    wrong=1
  fi
}

expect pass ""
expect setup_negative "func slow: worst setup slack -1.325 ns, not positive"
expect hold_negative "func fast: worst hold slack -0.024 ns, not positive"
expect pin_negative "func slow: setup slack -0.105 ns through u_chain_ul1/cfg_rdata[0], not positive"
expect zero_slack "func fast: hold slack 0.000 ns through u_chain_ul0/cfg_wr, not positive"
expect truncated "func fast: ports.tsv has no row for 33 of 88 instance pins, the first u_chain_ul0/cfg_addr[5]"
expect section_missing "shift fast: $out/section_missing/shift_fast/summary.txt has 0 hold lines, not 1"
expect empty_table "shift slow: ports.tsv has no row for 88 of 88 instance pins, the first u_chain_dl0/rst_n"

[ $wrong -eq 0 ]
