#!/usr/bin/env bash
# Reset X check: control outputs during and after reset, and every register read after the release

set -u
cd "$(dirname "$0")/.."

# An argument ORIGINAL=COPY puts COPY in the place of one RTL file, for the bad-input run.
build=${RESET_X_BUILD:-build/checks/reset}
bench=tests/reset/ibecc_reset_tb.sv
declare -A replace
for argument in "$@"; do
  replace[${argument%%=*}]=${argument#*=}
done

# check the simulator command
if [ -z "${SIMULATION:-}" ]; then
  echo "reset_x: FAIL, SIMULATION names no simulator (run through make)"
  exit 1
fi

# list the RTL from design.json, then the memory and cell models and the testbench
mkdir -p "$build"
list=$build/files.f
mapfile -t rtl_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
if [ ${#rtl_files[@]} -eq 0 ]; then
  echo "reset_x: FAIL, design.json lists no RTL"
  exit 1
fi
: > "$list"
for file in "${rtl_files[@]}"; do
  if [ -n "${replace[$file]:-}" ]; then
    echo "reset_x: $file replaced by ${replace[$file]}"
    echo "${replace[$file]}" >> "$list"
    unset "replace[$file]"
  else
    echo "$file" >> "$list"
  fi
done
for file in "${!replace[@]}"; do
  echo "reset_x: FAIL, $file is not an RTL file of design.json"
  exit 1
done
ls model/macros/*.sv >> "$list"
echo tests/models/asap7_cells.sv >> "$list"
echo "$bench" >> "$list"
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "reset_x: FAIL, $file is missing"
    exit 1
  fi
done < "$list"
echo "reset_x: $(wc -l < "$list") files in $list"

# simulate from X, with a time limit
log=$build/reset_x.log
start=$(date +%s.%N)
timeout 600 $SIMULATION -f "$list" --top ibecc_reset_tb > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep '^reset_x:' "$log"
grep -o 'reset_x: [a-z_]* is unknown.*' "$log" | head -20
grep -o 'reset_x: register .*' "$log" | head -20

# judge by the exit code and the last verdict
verdict=$(grep -E '^reset_x: (PASS|FAIL)' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$verdict" != "reset_x: PASS" ]; then
  printf "reset_x: control outputs and registers after reset: FAIL (exit %d, %.1f s), see %s\n" $status "$seconds" "$log"
  exit 1
fi
outputs=$(sed -n 's/^reset_x: [0-9]* samples of \([0-9]*\) control outputs.*/\1/p' "$log")
registers=$(sed -n 's/^reset_x: \([0-9]*\) registers read after the release, 0 unknown.*/\1/p' "$log")
if [ -z "$outputs" ] || [ -z "$registers" ]; then
  echo "reset_x: FAIL, the log lacks the count of control outputs or of registers read, see $log"
  exit 1
fi
printf "reset_x: after reset: %s control outputs known on every sample, %s registers read known and at their reset values (STATUS live), pass (%.1f s)\n" \
  "$outputs" "$registers" "$seconds"
