#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p $out
rm -f $out/*.results

step() {
  local name=$1
  shift
  local log="$out/${name// /_}.log"
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "passed $name" >> "$results"
    echo "--- $name: passed in $((SECONDS - start)) s"
  else
    echo "failed $name" >> "$results"
    echo "--- $name: FAILED in $((SECONDS - start)) s"
  fi
}

# RTL, bench, coverage and mutants at the tile and the top; the writer's
# run goes with the layout lane, the shortest (about 5 minutes against 11
# for this lane with it, measured on 4 cores of the development machine)
rtl_lane() {
  for level in cvb_tile cvb; do
    step "rtl $level" signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j 4 --out $out/rtl-$level
  done
  step "units 12 and 20" scripts/units_check.sh
}

# synthesis and placement of the partitions, and the top's synthesis
layout_lane() {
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
  step "rtl cvb_writer" signoff run signoff/cvb_writer.toml --only lock,design,bench,coverage,mutants -j 4 --out $out/rtl-cvb_writer
}

# the same RTL groups on the ECO's patched sources
eco_lane() {
  step "eco source" make eco-source
  for level in cvb_tile cvb; do
    step "rtl eco $level" signoff run signoff/${level}_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out $out/rtl-eco-$level
  done
}

# The lanes share no build files and run side by side. Each runs on four
# cores of its own, so that a tool that takes every core it is given, such
# as sign-off's early run, still uses four.
mapfile -t cores < <(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)), sep="\n")')
lanes=(rtl layout eco)
pids=()
for k in "${!lanes[@]}"; do
  (
    lane_cores=()
    for j in 0 1 2 3; do
      lane_cores+=("${cores[$(((4 * k + j) % ${#cores[@]}))]}")
    done
    taskset -p -c "$(IFS=,; echo "${lane_cores[*]}")" $BASHPID > /dev/null
    results=$out/${lanes[k]}.results
    ${lanes[k]}_lane
  ) &
  pids+=($!)
done

# a lane that ends early counts as one more failure
passed=0
failed=0
for k in "${!lanes[@]}"; do
  if ! wait ${pids[k]}; then
    failed=$((failed + 1))
    echo "failed: the ${lanes[k]} lane ended early"
  fi
done

for lane in "${lanes[@]}"; do
  touch "$out/$lane.results"
  while read -r verdict name; do
    if [ "$verdict" = passed ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "failed: $name, last lines of $out/${name// /_}.log:"
      tail -25 "$out/${name// /_}.log"
    fi
  done < "$out/$lane.results"
done
echo "wall time $SECONDS s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
