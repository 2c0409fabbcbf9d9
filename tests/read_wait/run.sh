#!/usr/bin/env bash
# Build and run the read wait testbench

set -u
cd "$(dirname "$0")/../.."

# RTL_DIR runs the bench on another copy of the RTL
rtl_dir=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/read_wait/bench}
mkdir -p "$build"

# take the RTL list from design.json, packages first
mapfile -t rtl_files < <(python3 -c 'import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)' "$rtl_dir")
bench_files=(model/ref/ibecc_ref_gf_pkg.sv model/ref/ibecc_ref_rs_pkg.sv model/ref/ibecc_ref_map_pkg.sv
             model/ref/ibecc_ref_memory_pkg.sv tb/ibecc_tb_pkg.sv tb/ibecc_tb_core.sv tb/ibecc_tb_sequencer.sv
             tb/ibecc_tb_regs.sv tb/ibecc_tb_slot_monitor.sv tests/read_wait/ibecc_read_wait_tb.sv)

echo "read_wait: building from $rtl_dir into $build"
start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ibecc_read_wait_tb -Mdir "$build" \
    "${rtl_files[@]}" model/macros/*.sv tests/models/asap7_cells.sv "${bench_files[@]}" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "read_wait: FAIL, build failed, see $build/build.log"
  exit 1
fi
echo "read_wait: built in $(( $(date +%s) - start )) s"

# run as the sign-off bench check does, and judge the last line
echo "read_wait: running"
log=$build/run.log
start=$(date +%s.%N)
"$build/Vibecc_read_wait_tb" +period_ns=1 > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep -E '^read_wait: (unloaded|stream |clk_core| *[0-9])|BENCH FAIL' "$log" | head -60
last=$(grep -v "^- " "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
  echo "read_wait: FAIL after $seconds s, last line: $last (log $log)"
  exit 1
fi
echo "read_wait: PASS in $seconds s"
