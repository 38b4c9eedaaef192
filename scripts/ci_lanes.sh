#!/usr/bin/env bash
# Runs the CI checks in parallel lanes and prints one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# The flow lane and the top's function lane set CI's time. The flow lane is
# a chain of the tile's synthesis, floorplan and global placement, its views,
# then the top's floorplan, grid and placement, with the tile's own placement
# and checks beside the top's half (Makefile, ci-flow). The other lanes run
# niced, so that they take the cores that it leaves.
lane() {
  local name=$1
  shift
  if [ "$name" != flow ]; then
    set -- nice -n 10 "$@"
  fi
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo pass > "$LOGS/$name.status"
  else
    echo fail > "$LOGS/$name.status"
  fi
}

# function checks of the sign-off command, with mutants and coverage
# Mutants and coverage share one run for each level, so lock, design and the
# bench run once. The goals wait for the whole run, since the outline is
# among them and only a layout has one.
FUNCTION_CHECKS=lock,design,bench,mutants,coverage
lane model make model-test vectors-check &
lane tile-function signoff run signoff/snook_tile.toml -j 3 --only $FUNCTION_CHECKS --out build/signoff-function/snook_tile &
lane top-function signoff run signoff/snook_sod.toml -j 3 --only $FUNCTION_CHECKS --out build/signoff-function/snook_sod &

# the ECO's configuration reads the same locked limits and design; with no
# locked copy beside the checkout the lock alone judges nothing and fails
lane eco-config signoff run signoff/snook_sod_eco.toml --only lock,design --out build/signoff-function/snook_sod_eco &

# release 2.0: the patched copies of the RTL and benches, then the same
# function checks on both 2.0 configurations. The top's mutants run only in
# the release run, since its RTL outside the tile is that of release 1.x
# and its mutant check alone takes about 16 minutes.
# The copies are made once, before the lanes that read them; without them
# both lanes fail.
make eco-tile-src > "$LOGS/eco-tile-src.log" 2>&1
lane tile-v2-function signoff run signoff/snook_tile_v2.toml -j 2 --only $FUNCTION_CHECKS --out build/signoff-function/snook_tile_v2 &
lane top-v2-function signoff run signoff/snook_sod_v2.toml -j 2 --only lock,design,bench,coverage --out build/signoff-function/snook_sod_v2 &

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
for name in model tile-function top-function eco-config tile-v2-function top-v2-function flow; do
  if [ ! -f "$LOGS/$name.status" ]; then
    failed=$((failed + 1))
    echo "FAIL $name (no result)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
