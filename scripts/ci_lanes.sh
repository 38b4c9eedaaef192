#!/usr/bin/env bash
# Runs the CI checks in parallel lanes and prints one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

lane() {
  local name=$1
  shift
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo pass > "$LOGS/$name.status"
  else
    echo fail > "$LOGS/$name.status"
  fi
}

# function checks of the sign-off command, with mutants
lane model make model-test vectors-check &
lane tile-function make mutants-tile SIGNOFF_JOBS=3 &
lane top-function make mutants-top SIGNOFF_JOBS=3 &

# tile flow through placement, its checks and the early sign-off of both levels
lane flow make ci-flow &

wait

passed=0
failed=0
for status in "$LOGS"/*.status; do
  name=$(basename "$status" .status)
  if [ "$(cat "$status")" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (last lines of $LOGS/$name.log follow)"
    tail -n 30 "$LOGS/$name.log"
  fi
done
for name in model tile-function top-function flow; do
  if [ ! -f "$LOGS/$name.status" ]; then
    failed=$((failed + 1))
    echo "FAIL $name (no result)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
