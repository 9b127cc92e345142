#!/usr/bin/env bash
# usage: scripts/units_check.sh [UNITS...], 12 and 20 when none is given
set -euo pipefail
cd "$(dirname "$0")/.."

values=("$@")
if [ ${#values[@]} -eq 0 ]; then
  values=(12 20)
fi
tests=(workload narrow)
status=0

# rtl files of the top, package first
mapfile -t rtl < <(python3 -c '
import json
for name in json.load(open("designs/cvb.json"))["files"]:
    if not name.endswith("cvb_pkg.sv"):
        print(name)
')
if [ ${#rtl[@]} -eq 0 ]; then
  echo "FAIL no RTL files in designs/cvb.json"
  exit 1
fi

for units in "${values[@]}"; do
  dir=build/bench/units/$units
  rm -rf "$dir"
  mkdir -p "$dir"

  sed -E "s/^( *localparam int UNITS = )[0-9]+;/\1$units;/" rtl/cvb_pkg.sv > "$dir/cvb_pkg.sv"
  if ! grep -Eq "^ *localparam int UNITS = $units;" "$dir/cvb_pkg.sv"; then
    echo "FAIL UNITS=$units: the package has no UNITS line to set"
    status=1
    continue
  fi

  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module cvb_tb -Mdir "$dir/obj" \
      "$dir/cvb_pkg.sv" "${rtl[@]}" models/*.sv tb/cvb_model_pkg.sv tb/cvb_tb.sv > "$dir/build.log" 2>&1; then
    echo "FAIL UNITS=$units: build, see $dir/build.log"
    status=1
    continue
  fi

  for test in "${tests[@]}"; do
    log=$dir/$test.log
    result=0
    timeout 600 "$dir/obj/Vcvb_tb" +test="$test" +seed=1 +period_ns=0.889 > "$log" 2>&1 || result=$?
    last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -n 1 || true)
    if [ $result -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -Eq 'BENCH FAIL|%Error' "$log"; then
      echo "FAIL UNITS=$units +test=$test (exit $result): $last"
      grep -m 5 'BENCH FAIL' "$log" || true
      status=1
    else
      echo "PASS UNITS=$units +test=$test $(grep '^FIGURE' "$log" | tr '\n' ' ')"
    fi
  done
done

exit $status
