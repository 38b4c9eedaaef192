#!/usr/bin/env bash
# The 2.0 tile bench must reject every mutation of the lines that the 2.0
# backward survivor rule adds to the RTL. Each mutation is one sed on a copy
# of the patched RTL, and it must change the file. A mutation counts as
# rejected when at least one test stops on wrong LLR data in slots whose
# valid, tag and position are right, and no test times out, runs into the
# watchdog or fails on anything else. With --unchanged the patched RTL is
# run as it is, so this check must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=
unchanged=0
jobs=4
tests=(tap_sweep full_rate)
timeout_seconds=600
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=${2-}; shift ;;
    --jobs) jobs=${2-}; shift ;;
    --timeout) timeout_seconds=${2-}; shift ;;
    --unchanged) unchanged=1 ;;
    *) echo "MUTANT BENCH FAIL: unknown argument $1"; exit 1 ;;
  esac
  [ $# -gt 0 ] || { echo "MUTANT BENCH FAIL: the last option needs a value"; exit 1; }
  shift
done

fail() {
  echo "MUTANT BENCH FAIL: $*"
  exit 1
}

[ -n "$out" ] || fail "no --out"
rm -rf "$out"
mkdir -p "$out"

# patched RTL and bench
source_dir=build/eco/snook_tile/src
bench=$source_dir/tb/snook_tile_tb.sv
design=designs/snook_tile_v2.json
[ -s "$bench" ] || fail "no patched bench $bench (make eco-tile-src)"
grep -q '"tests/cases/v2/l64"' "$bench" || fail "$bench does not read the 2.0 vectors"
[ -s "$design" ] || fail "missing $design"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files in $design"
for file in "${rtl[@]}"; do
  [ "$(dirname "$file")" = "$source_dir/rtl" ] || fail "$file in $design is not in $source_dir/rtl"
  [ -s "$file" ] || fail "missing $file (make eco-tile-src)"
done
command -v verilator > /dev/null || fail "verilator is not installed"

# name, file and sed expression of each mutation
mutations=(
  "read_high snook_bwd_bmu.sv s/if (store_read) begin/if (1'b1) begin/"
  "surv_inverted snook_bwd_bmu.sv s/= store_surv\[s\];/= !store_surv[s];/"
  "surv_swapped snook_bwd_bmu.sv s/= store_surv\[s\];/= store_surv[s ^ 1];/"
  "surv_registered snook_regfile.sv s/store_next_surv = store_next\[/store_next_surv = store_read_data[/"
  "surv_field snook_regfile.sv s/store_next\[STORE_BITS-1 -: 4\]/store_next[STORE_BITS-5 -: 4]/"
)
[ $unchanged -eq 0 ] || mutations=("unchanged - -")

# Returns 0 when the bench rejects the mutation on LLRs alone, 1 when it
# misses it and 2 on anything that is not a verdict.
run_mutant() {
  local name=$1 dir=$out/$1 test_name log status errors llr_only rejected=0
  local slot='valid \([01]\) tag \([0-9]*\) position \([0-9]*\) LLRs \([0-9a-fx]*\)'
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j "$jobs" \
    --Mdir "$dir/obj" --prefix Vbench -o bench --top-module snook_tile_tb \
    tb/asap7_icg.v "${mutant_rtl[@]}" "$bench" > "$dir/build.log" 2>&1 ||
    { tail -20 "$dir/build.log"; echo "$name: the bench did not build"; return 2; }

  for test_name in "${tests[@]}"; do
    log=$dir/run.test=$test_name.log
    timeout "$timeout_seconds" "$dir/obj/bench" +verilator+seed+1 +test="$test_name" > "$log" 2>&1
    status=$?
    [ $status -ne 124 ] || { echo "$name $test_name: timed out after $timeout_seconds s"; return 2; }
    if grep -q '^BENCH PASS' "$log"; then
      echo "$name $test_name: BENCH PASS"
      continue
    fi
    grep -q '^BENCH FAIL' "$log" || { tail -5 "$log"; echo "$name $test_name: no verdict (status $status)"; return 2; }
    grep -q 'watchdog' "$log" && { echo "$name $test_name: the bench ran into its watchdog"; return 2; }
    errors=$(grep -c '^ERROR' "$log")
    llr_only=$(sed -n "s/^ERROR in cycle [0-9]*: slot shows $slot, expected valid \1 tag \2 position \3 LLRs \([0-9a-fx]*\)\$/\4 \5/p" "$log" |
      awk '$1 != $2' | wc -l)
    [ "$errors" -gt 0 ] || { echo "$name $test_name: the bench failed without an error line"; return 2; }
    if [ "$llr_only" -ne "$errors" ]; then
      grep '^ERROR' "$log" | head -5
      echo "$name $test_name: $((errors - llr_only)) of $errors errors are not wrong LLRs alone"
      return 2
    fi
    echo "$name $test_name: BENCH FAIL, $errors LLR mismatches"
    rejected=1
  done
  [ $rejected -eq 1 ] && return 0
  return 1
}

missed=()
for mutation in "${mutations[@]}"; do
  read -r name file expression <<< "$mutation"
  dir=$out/$name
  mkdir -p "$dir"
  cp -r "$source_dir/rtl" "$dir/rtl"
  if [ "$file" != - ]; then
    sed -i "$expression" "$dir/rtl/$file"
    ! cmp -s "$source_dir/rtl/$file" "$dir/rtl/$file" || fail "$name: '$expression' does not change $file"
    diff "$source_dir/rtl/$file" "$dir/rtl/$file" | grep '^>' | sed "s/^>/$name:/"
  fi
  mutant_rtl=()
  for file in "${rtl[@]}"; do
    mutant_rtl+=("$dir/rtl/$(basename "$file")")
  done

  run_mutant "$name"
  case $? in
    0) ;;
    1) missed+=("$name") ;;
    *) fail "$name: no verdict from the bench" ;;
  esac
done

[ ${#missed[@]} -eq 0 ] || fail "the 2.0 bench passes on ${missed[*]}"
echo "MUTANT BENCH PASS: the 2.0 bench rejects all ${#mutations[@]} mutations on LLRs alone"
