#!/usr/bin/env bash
# The 2.0 tile bench on the released 1.x RTL must see the old backward rule
# as wrong LLRs, and on the patched RTL (--design designs/snook_tile_v2.json)
# this check must fail. It passes only when every test fails on LLR data in slots
# whose valid, tag and position are right; a build error, a time-out, a pass
# or any other failure of the bench fails it.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=
design=designs/snook_tile.json
tests=(tap_sweep full_rate)
timeout_seconds=600
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=${2-} ;;
    --design) design=${2-} ;;
    --timeout) timeout_seconds=${2-} ;;
    *) echo "RELEASED BENCH FAIL: unknown argument $1"; exit 1 ;;
  esac
  shift 2 || { echo "RELEASED BENCH FAIL: $1 needs a value"; exit 1; }
done

fail() {
  echo "RELEASED BENCH FAIL: $*"
  exit 1
}

[ -n "$out" ] || fail "no --out"
rm -rf "$out"
mkdir -p "$out"

# RTL of the design file, released by default, and the patched bench
bench=build/eco/snook_tile/src/tb/snook_tile_tb.sv
[ -s "$bench" ] || fail "no patched bench $bench (make eco-tile-src)"
grep -q '"tests/cases/v2/l64"' "$bench" || fail "$bench does not read the 2.0 vectors"
[ -s "$design" ] || fail "missing $design"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files in $design"
for file in "${rtl[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done
command -v verilator > /dev/null || fail "verilator is not installed"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 \
  --Mdir "$out/obj" --prefix Vbench -o bench --top-module snook_tile_tb \
  tb/asap7_icg.v "${rtl[@]}" "$bench" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "the bench did not build"; }

# every test must stop on wrong LLRs alone
for test_name in "${tests[@]}"; do
  log=$out/run.test=$test_name.log
  timeout "$timeout_seconds" "$out/obj/bench" +verilator+seed+1 +test="$test_name" > "$log" 2>&1
  status=$?
  [ $status -ne 124 ] || fail "$test_name: timed out after $timeout_seconds s"
  grep -q '^BENCH PASS' "$log" && fail "$test_name: the 2.0 bench passed on the RTL of $design"
  grep -q '^BENCH FAIL' "$log" || { tail -5 "$log"; fail "$test_name: no verdict (status $status)"; }
  grep -q 'watchdog' "$log" && fail "$test_name: the bench ran into its watchdog"
  errors=$(grep -c '^ERROR' "$log")
  # slot errors whose valid, tag and position agree and whose LLRs differ
  slot='valid \([01]\) tag \([0-9]*\) position \([0-9]*\) LLRs \([0-9a-fx]*\)'
  llr_only=$(sed -n "s/^ERROR in cycle [0-9]*: slot shows $slot, expected valid \1 tag \2 position \3 LLRs \([0-9a-fx]*\)\$/\4 \5/p" "$log" |
    awk '$1 != $2' | wc -l)
  [ "$errors" -gt 0 ] || fail "$test_name: the bench failed without an error line"
  if [ "$llr_only" -ne "$errors" ]; then
    grep '^ERROR' "$log" | head -5
    fail "$test_name: $((errors - llr_only)) of $errors errors are not wrong LLRs alone"
  fi
  grep -m 2 '^ERROR' "$log"
  echo "$test_name: $errors LLR mismatches, as the 1.x rule must give"
done
echo "RELEASED BENCH PASS: the 2.0 bench rejects the RTL of $design on LLRs alone"
