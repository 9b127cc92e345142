#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p $out
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "$out/${name// /_}.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAILED in $((SECONDS - start)) s, last lines of $out/${name// /_}.log:"
    tail -25 "$out/${name// /_}.log"
  fi
}

# RTL, bench, coverage and mutants at each level
for level in cvb_tile cvb_writer cvb; do
  step "rtl $level" signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants --out $out/rtl-$level
done
step "units 12 and 20" scripts/units_check.sh

# synthesis and placement of the partitions, and the top's synthesis
step "synthesis" make synth
for level in cvb_tile cvb_writer; do
  step "place $level" make place-$level
  step "check place $level" make check-place-$level
  step "check floorplan $level" make check-floorplan-$level
  step "equivalence $level" make equiv-placed-$level
  step "early $level" make early-placed-$level
done
step "check place refuses a bad constraint" make check-place-cases
step "check floorplan refuses a bad layout" make check-floorplan-cases
step "early cvb" make early-cvb

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
