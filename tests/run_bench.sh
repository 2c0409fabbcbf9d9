#!/usr/bin/env bash
# Build and run the top-level testbench

set -u
cd "$(dirname "$0")/.."

# BENCH_BUILD picks another build folder, so that runs can go side by side
build_root=${BENCH_BUILD:-build/tb}
build=$build_root/bench

# take the sources and runs from design.json, packages first otherwise
if [ -f design.json ]; then
  mapfile -t rtl_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
  mapfile -t bench_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
  mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
else
  rtl_files=(rtl/ibecc_pkg.sv rtl/ibecc_gf_pkg.sv)
  for file in rtl/*.sv; do
    case "$file" in
      rtl/ibecc_pkg.sv|rtl/ibecc_gf_pkg.sv) ;;
      *) rtl_files+=("$file") ;;
    esac
  done
  bench_files=(model/ref/ibecc_ref_gf_pkg.sv model/ref/ibecc_ref_rs_pkg.sv model/ref/ibecc_ref_map_pkg.sv
               model/ref/ibecc_ref_memory_pkg.sv tb/ibecc_tb_pkg.sv tb/ibecc_tb_core.sv tb/ibecc_tb_sequencer.sv
               tb/ibecc_tb_regs.sv tb/ibecc_tb_slot_monitor.sv tb/ibecc_tb.sv)
  runs=("+test=workload" "+test=latency" "+test=errors" "+test=ordering" "+test=stalls" "+test=resets"
        "+test=regs" "+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3")
fi

# check the reference model against its known answers first
echo "run_bench: building the reference model self-test"
mkdir -p "$build_root"/selftest
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ibecc_ref_selftest_tb \
    -Mdir "$build_root"/selftest rtl/ibecc_pkg.sv model/ref/ibecc_ref_gf_pkg.sv model/ref/ibecc_ref_rs_pkg.sv \
    model/ref/ibecc_ref_map_pkg.sv model/ref/ibecc_ref_memory_pkg.sv tb/ibecc_ref_selftest_tb.sv \
    > "$build_root"/selftest/build.log 2>&1; then
  grep -E '%Error|error:' "$build_root"/selftest/build.log | head -20
  echo "run_bench: self-test build failed, see $build_root/selftest/build.log"
  exit 1
fi
"$build_root"/selftest/Vibecc_ref_selftest_tb > "$build_root"/selftest/run.log 2>&1
selftest=$(grep -E '^SELFTEST (PASS|FAIL)' "$build_root"/selftest/run.log | tail -n 1)
echo "run_bench: reference model self-test: ${selftest:-no verdict}"
if [ "$selftest" != "SELFTEST PASS" ]; then
  grep 'SELFTEST FAIL' "$build_root"/selftest/run.log | head -10
  exit 1
fi

# build the testbench once
echo "run_bench: building with ${#rtl_files[@]} RTL files into $build"
mkdir -p "$build"
build_start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ibecc_tb -Mdir "$build" \
    "${rtl_files[@]}" model/macros/*.sv tests/models/asap7_cells.sv "${bench_files[@]}" \
    > "$build/build.log" 2>&1; then
  grep -E '%Error|error:' "$build/build.log" | head -20
  echo "run_bench: build failed, see $build/build.log"
  exit 1
fi
echo "run_bench: built in $(( $(date +%s) - build_start )) s"

# run each test and judge its last line
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  "$build/Vibecc_tb" $plusargs +period_ns=1 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    failed=$((failed + 1))
    verdict="FAIL"
  else
    verdict="pass"
  fi
  printf "run_bench: %-16s %-5s %6.2f s  %s\n" "$name" "$verdict" "$seconds" "$last"
  grep '^FIGURE' "$log" | sed 's/^/run_bench:   /'
  if [ "$verdict" = "FAIL" ]; then
    grep -m 5 'BENCH FAIL' "$log" | sed 's/^/run_bench:   /'
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "run_bench: %d runs, %d failed, %.2f s in all\n" "${#runs[@]}" "$failed" "$total"
[ "$failed" -eq 0 ]
