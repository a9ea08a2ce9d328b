#!/usr/bin/env bash
# Runs each make target in turn, even after a failure, and counts them.
# A target that fails with exactly the FAIL lines listed for it in the misses
# file counts as a listed miss, and the run still passes; any other failure,
# a changed figure or a listed miss that no longer fails fails the run.
set -u
misses=$1
logs=$2
shift 2
if [ ! -r "$misses" ]; then
  echo "no misses file $misses"
  exit 1
fi
mkdir -p "$logs"
make_command=(${MAKE:-make} --no-print-directory)
if [ -n "${STEPS_MAKEFILE:-}" ]; then
  make_command+=(-f "$STEPS_MAKEFILE")
fi

passed=0
missed=0
failed=0
failures=""
listed_misses=""
for step in "$@"; do
  echo "== $step"
  log=$logs/$step.log
  "${make_command[@]}" "$step" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  listed=$(awk -F'\t' -v step="$step" '$1 == step { print $2 }' "$misses" | sort -u)
  seen=$(grep '^FAIL' "$log" | sort -u)

  if [ "$status" -eq 0 ] && [ -z "$listed" ]; then
    passed=$((passed + 1))
  elif [ "$status" -eq 0 ]; then
    echo "$step passed, but $misses lists it as a miss"
    failed=$((failed + 1))
    failures="$failures $step"
  elif [ -n "$listed" ] && [ "$seen" = "$listed" ] && ! grep -q '^Error' "$log"; then
    missed=$((missed + 1))
    listed_misses="$listed_misses$(echo "$seen" | sed "s|^|$step: |")"$'\n'
  else
    if grep -q '^Error' "$log"; then
      echo "$step printed errors"
    fi
    if [ -n "$listed" ]; then
      comm -13 <(echo "$listed") <(echo "$seen") | grep . | while read -r line; do echo "not listed in $misses: $line"; done
      comm -23 <(echo "$listed") <(echo "$seen") | grep . | while read -r line; do echo "listed in $misses but not seen: $line"; done
    fi
    failed=$((failed + 1))
    failures="$failures $step"
  fi
done

if [ -n "$listed_misses" ]; then
  echo "missed as listed in $misses:"
  printf "%s" "$listed_misses" | sed 's/^/  /'
fi
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "steps: $passed passed, $missed missed as listed, $failed failed"
[ "$failed" -eq 0 ]
