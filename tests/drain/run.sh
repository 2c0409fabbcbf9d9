#!/usr/bin/env bash
# Build and run the drain bench

set -u
cd "$(dirname "$0")/../.."

# RTL_DIR points the bench at another copy of the RTL, BUILD_DIR keeps its build apart
rtl_dir=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/drain/bench}
period_ns=${PERIOD_NS:-1}
mkdir -p "$build"

# packages first
rtl_files=("$rtl_dir/ibecc_pkg.sv" "$rtl_dir/ibecc_gf_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  case "$file" in
    */ibecc_pkg.sv|*/ibecc_gf_pkg.sv) ;;
    *) rtl_files+=("$file") ;;
  esac
done

echo "drain: building from $rtl_dir into $build"
start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ibecc_drain_tb -Mdir "$build" \
    "${rtl_files[@]}" model/macros/*.sv tests/models/asap7_cells.sv tests/drain/ibecc_drain_tb.sv \
    > "$build/build.log" 2>&1; then
  grep -E '%Error|error:' "$build/build.log" | head -20
  echo "drain: build failed, see $build/build.log"
  echo "FAIL drain"
  exit 1
fi
echo "drain: built in $(( $(date +%s) - start )) s"

# run with the clk_core period appended last, as the sign-off bench run does
log="$build/run.log"
start=$(date +%s.%N)
timeout 120 "$build/Vibecc_drain_tb" +period_ns="$period_ns" 2>&1 | tee "$log" | grep -E '^(drain|BENCH)'
status=${PIPESTATUS[0]}
seconds=$(echo "$(date +%s.%N) - $start" | bc)
last=$(grep -v '^- ' "$log" | tail -n 1)
printf "drain: ran in %.2f s, exit status %d, last line: %s\n" "$seconds" "$status" "$last"
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
  echo "FAIL drain"
  exit 1
fi
echo "PASS drain"
