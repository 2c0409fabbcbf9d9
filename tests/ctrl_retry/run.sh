#!/usr/bin/env bash
# Build and run the CTRL retry bench

set -u
cd "$(dirname "$0")/../.."

# RTL_DIR runs the bench on another copy of the RTL, BUILD_DIR keeps its build apart and JOBS sets the build
# threads. With the argument "fails" the bench runs instead on edited copies of the RTL, and passes only if it fails
# on each for the right reason.
rtl_dir=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/ctrl_retry/bench}
mkdir -p "$build"

bench_files=(model/ref/ibecc_ref_gf_pkg.sv model/ref/ibecc_ref_rs_pkg.sv model/ref/ibecc_ref_map_pkg.sv
             model/ref/ibecc_ref_memory_pkg.sv tb/ibecc_tb_pkg.sv tb/ibecc_tb_core.sv tb/ibecc_tb_sequencer.sv
             tb/ibecc_tb_regs.sv tests/ctrl_retry/ibecc_ctrl_retry_tb.sv)

# build the bench on one RTL folder and run it; the verdict is the exit status, the log is $2/run.log
run_bench() {
  local rtl=$1 out=$2 start status seconds last log
  local -a rtl_files
  mkdir -p "$out"
  mapfile -t rtl_files < <(python3 -c 'import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)' "$rtl")
  echo "ctrl_retry: building from $rtl into $out"
  start=$(date +%s)
  if ! verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --top-module ibecc_ctrl_retry_tb \
      -Mdir "$out" "${rtl_files[@]}" model/macros/*.sv tests/models/asap7_cells.sv "${bench_files[@]}" \
      > "$out/build.log" 2>&1; then
    grep -E '%Error' "$out/build.log" | head -20
    echo "ctrl_retry: build failed, see $out/build.log"
    return 2
  fi
  echo "ctrl_retry: built in $(( $(date +%s) - start )) s"

  # run as the sign-off bench check does, and judge the last line
  log=$out/run.log
  start=$(date +%s.%N)
  timeout 1800 "$out/Vibecc_ctrl_retry_tb" +period_ns=1 2>&1 | tee "$log" | grep -E '^(ctrl_retry|BENCH)' \
    | grep -v 'DRAM compared'
  status=${PIPESTATUS[0]}
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "ctrl_retry: failed after $seconds s, last line: $last (log $log)"
    return 1
  fi
  echo "ctrl_retry: passed in $seconds s"
  return 0
}

# run on an edited copy of the RTL and expect a failure of one named check
expect_failure() {
  local name=$1 file=$2 edit=$3 check=$4 copy=$build/fails/$1
  rm -rf "$copy" && mkdir -p "$copy/rtl"
  cp "$rtl_dir"/*.sv "$copy/rtl/"
  sed -i "$edit" "$copy/rtl/$file"
  if cmp -s "$rtl_dir/$file" "$copy/rtl/$file"; then
    echo "ctrl_retry: FAIL, the edit for $name left $file unchanged"
    return 1
  fi
  echo "ctrl_retry: $name, $file edited:"
  diff "$rtl_dir/$file" "$copy/rtl/$file" | grep '^[<>]' | sed 's/^/ctrl_retry:   /'
  run_bench "$copy/rtl" "$copy/bench"
  if [ $? -ne 1 ]; then
    echo "ctrl_retry: FAIL, the bench did not fail on $name"
    return 1
  fi
  if ! grep -q "BENCH FAIL $check:" "$copy/bench/run.log"; then
    echo "ctrl_retry: FAIL, the bench failed on $name, but not in $check"
    return 1
  fi
  grep -m 2 "BENCH FAIL $check:" "$copy/bench/run.log" | cut -c1-200 | sed 's/^/ctrl_retry:   /'
  echo "ctrl_retry: the bench failed on $name as it must"
}

if [ "${1:-}" = fails ]; then
  failed=0
  # the refusal of release 2.0, which ends with flush_busy
  expect_failure flush_busy_only ibecc_regs.sv 's/ || seq_busy_q//' \
    write_back_lost || failed=1
  # a refusal that ignores channel B
  expect_failure channel_b_ignored ibecc_regs.sv 's/ || !seq_b_idle//' write_back_lost || failed=1
  if [ "$failed" -ne 0 ]; then
    echo "ctrl_retry: FAIL"
    exit 1
  fi
  echo "ctrl_retry: PASS, the bench failed on every edited copy"
  exit 0
fi

if run_bench "$rtl_dir" "$build"; then
  echo "ctrl_retry: PASS"
  exit 0
fi
echo "ctrl_retry: FAIL"
exit 1
