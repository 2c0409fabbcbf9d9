#!/usr/bin/env bash
# Flush walker rules in every testbench run

set -u
cd "$(dirname "$0")/../.."

# RTL_DIR points the check at another copy of the RTL, BUILD_DIR keeps its build apart
rtl_dir=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/flush_rules}
mkdir -p "$build"

# take the sources and runs from design.json, the RTL from rtl_dir
mapfile -t rtl_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
rtl_files=("${rtl_files[@]/#rtl\//$rtl_dir/}")
mapfile -t bench_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')

echo "flush_rules: building the testbench from $rtl_dir with the rules bound into ibecc_issue"
start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ibecc_tb -Mdir "$build" \
    "${rtl_files[@]}" model/macros/*.sv tests/models/asap7_cells.sv "${bench_files[@]}" \
    tests/flush_rules/ibecc_flush_rules.sv > "$build/build.log" 2>&1; then
  grep -E '%Error|error:' "$build/build.log" | head -20
  echo "FAIL flush_rules (build, see $build/build.log)"
  exit 1
fi
echo "flush_rules: built in $(( $(date +%s) - start )) s"

# run each test, which must pass with no broken rule
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  # shellcheck disable=SC2086
  timeout 300 "$build/Vibecc_tb" $plusargs +period_ns=1 > "$log" 2>&1
  status=$?
  counts=$(grep '^flush_rules:' "$log" | tail -n 1)
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    failed=$((failed + 1))
    echo "flush_rules: $name FAIL ${counts#flush_rules: }"
    grep -m 3 -E '%Error|BENCH FAIL' "$log" | sed 's/^/flush_rules:   /'
  else
    echo "flush_rules: $name pass ${counts#flush_rules: }"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL flush_rules ($failed of ${#runs[@]} runs)"
  exit 1
fi
echo "PASS flush_rules (${#runs[@]} runs)"
