#!/usr/bin/env bash
# Build and run the bench of the error counters and error log across rst_n

set -u
cd "$(dirname "$0")/../.."

# RTL_DIR runs the bench on another copy of the RTL, BUILD_DIR keeps its build apart and JOBS sets the build
# threads. With the argument "fails" the bench runs instead on edited copies of the RTL, and passes only if it fails
# on each in the named check.
rtl_dir=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/reset_counters/bench}
mkdir -p "$build"

bench_files=(model/ref/ibecc_ref_gf_pkg.sv model/ref/ibecc_ref_rs_pkg.sv model/ref/ibecc_ref_map_pkg.sv
             model/ref/ibecc_ref_memory_pkg.sv tb/ibecc_tb_pkg.sv tb/ibecc_tb_sequencer.sv tb/ibecc_tb_regs.sv
             tests/reset_counters/ibecc_reset_counters_tb.sv)

# build the bench on one RTL folder and run it; the verdict is the exit status, the log is $2/run.log
run_bench() {
  local rtl=$1 out=$2 start status seconds last log
  local -a rtl_files
  mkdir -p "$out"
  mapfile -t rtl_files < <(python3 -c 'import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)' "$rtl")
  echo "reset_counters: building from $rtl into $out"
  start=$(date +%s)
  if ! verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --top-module ibecc_reset_counters_tb \
      -Mdir "$out" "${rtl_files[@]}" model/macros/*.sv tests/models/asap7_cells.sv "${bench_files[@]}" \
      > "$out/build.log" 2>&1; then
    grep -E '%Error' "$out/build.log" | head -20
    echo "reset_counters: build failed, see $out/build.log"
    return 2
  fi
  echo "reset_counters: built in $(( $(date +%s) - start )) s"

  # run with the clk_core period appended, as the sign-off bench check does, and judge the last line
  log=$out/run.log
  start=$(date +%s.%N)
  timeout 1800 "$out/Vibecc_reset_counters_tb" +period_ns=1 2>&1 | tee "$log" | grep -E '^(reset_counters|BENCH)' \
    | grep -v 'DRAM compared'
  status=${PIPESTATUS[0]}
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "reset_counters: failed after $seconds s, last line: $last (log $log)"
    return 1
  fi
  echo "reset_counters: passed in $seconds s"
  return 0
}

# Run on a copy of the RTL with edits given as pairs of file and sed expression, and expect a failure of one check
expect_failure() {
  local name=$1 check=$2 copy=$build/fails/$1 file edit
  shift 2
  rm -rf "$copy" && mkdir -p "$copy/rtl"
  cp "$rtl_dir"/*.sv "$copy/rtl/"
  while [ $# -ge 2 ]; do
    file=$1
    edit=$2
    shift 2
    sed -i "$edit" "$copy/rtl/$file"
    if cmp -s "$rtl_dir/$file" "$copy/rtl/$file"; then
      echo "reset_counters: FAIL, the edit for $name left $file unchanged"
      return 1
    fi
    echo "reset_counters: $name, $file edited:"
    diff "$rtl_dir/$file" "$copy/rtl/$file" | grep '^[<>]' | sed 's/^/reset_counters:   /'
  done
  run_bench "$copy/rtl" "$copy/bench"
  if [ $? -ne 1 ]; then
    echo "reset_counters: FAIL, the bench did not fail on $name"
    return 1
  fi
  if ! grep -q "BENCH FAIL $check:" "$copy/bench/run.log"; then
    echo "reset_counters: FAIL, the bench failed on $name, but not in $check"
    return 1
  fi
  grep -m 2 "BENCH FAIL $check:" "$copy/bench/run.log" | cut -c1-240 | sed 's/^/reset_counters:   /'
  echo "reset_counters: the bench failed on $name as it must"
}

# Each edit drops the reset of one flop on the way from a decoded codeword to the counters and the error log, by
# making its reset assignment an empty statement. Such a flop keeps through rst_n the event of the edge before the
# assertion and hands it on after the release.
drop_reset() {
  echo "s/^\( *\)$1 <= $2;\$/\1;/"
}

if [ "${1:-}" = fails ]; then
  failed=0
  # the count of corrected codewords in the return buffer
  expect_failure corrected_count_unreset count_after_reset \
    ibecc_return_buf.sv "$(drop_reset ev_corrected_count "'0")" || failed=1
  # the count of uncorrectable codewords in the return buffer
  expect_failure uncorr_count_unreset count_after_reset \
    ibecc_return_buf.sv "$(drop_reset ev_uncorr_count "'0")" || failed=1
  # the first-uncorrectable event in the return buffer, which the error log and IRQ_STATUS take
  expect_failure uncorr_event_unreset error_log_after_reset \
    ibecc_return_buf.sv "$(drop_reset ev_uncorr "1'b0")" || failed=1
  # the register bank's sample of the count of corrected codewords
  expect_failure corrected_sample_unreset count_after_reset \
    ibecc_regs.sv "$(drop_reset corrected_events_q "'0")" || failed=1
  if [ "$failed" -ne 0 ]; then
    echo "reset_counters: FAIL"
    exit 1
  fi
  echo "reset_counters: PASS, the bench failed on every edited copy"
  exit 0
fi

if run_bench "$rtl_dir" "$build"; then
  echo "reset_counters: PASS"
  exit 0
fi
echo "reset_counters: FAIL"
exit 1
