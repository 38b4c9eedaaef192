#!/bin/bash
# Times the ECO's tile at each corner in the functional mode, one session
# each, side by side (eco/tile/clock_leaves.tcl, LEAVES_STEP=measure), and
# prints what they found. The shift mode is left to the tile's sign-off. The
# clock network and its wires are the same in both modes.
#   clock_leaves.sh find OUT    lists go to OUT; finding something is no error
#   clock_leaves.sh check OUT   as find, but fails if any list names a sink
# The environment gives LEAVES_ODB, LEAVES_SPEF, LEAVES_LIBS_<corner>,
# LEAVES_HOLD_PS_<corner> for corners slow, typical and fast, and
# LEAVES_SLEW_PS, which bounds the clock edge at the typical corner, where
# the tile's goal takes it.
set -u
what=$1
out=$2
case $what in
  find|check) ;;
  *) echo "clock leaves: $what is neither find nor check"; exit 2 ;;
esac
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$out"
mkdir -p "$out"
pids=()
names=()
for corner in slow typical fast; do
  libs_var=LEAVES_LIBS_$corner
  hold_var=LEAVES_HOLD_PS_$corner
  if [ -z "${!libs_var:-}" ] || [ -z "${!hold_var:-}" ]; then
    echo "clock leaves: $libs_var or $hold_var is not set"
    exit 2
  fi
  for mode in func; do
    name=${corner}_$mode
    (
      export LEAVES_STEP=measure LEAVES_LIBS="${!libs_var}" LEAVES_HOLD_PS="${!hold_var}" \
        LEAVES_CORNER=$corner LEAVES_MODE=$mode LEAVES_SDC="$PWD/constraints/snook_tile_$mode.sdc" \
        LEAVES_OUT="$out/$name.txt"
      if [ "$corner" != typical ]; then
        unset LEAVES_SLEW_PS
      fi
      openroad -threads 1 -no_splash -exit "$here/clock_leaves.tcl" > "$out/$name.log" 2>&1
    ) &
    pids+=($!)
    names+=("$name")
  done
done
failed=0
for index in "${!pids[@]}"; do
  if ! wait "${pids[$index]}"; then
    echo "clock leaves: the ${names[$index]} session failed:"
    tail -n 5 "$out/${names[$index]}.log"
    failed=1
  elif ! tail -n 1 "$out/${names[$index]}.txt" | grep -q '^done '; then
    echo "clock leaves: the ${names[$index]} session wrote no done line"
    failed=1
  fi
done
[ $failed -eq 0 ] || exit 1
found=0
for name in "${names[@]}"; do
  tail -n 1 "$out/$name.txt"
  lines=$(grep -cv '^done ' "$out/$name.txt")
  found=$((found + lines))
  grep -v '^done ' "$out/$name.txt" | head -n 20
done
if [ "$what" = check ] && [ $found -gt 0 ]; then
  echo "clock leaves: $found sinks still beyond the released tile's figures"
  exit 1
fi
echo "clock leaves: $found lines in $out"
