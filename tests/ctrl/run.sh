#!/usr/bin/env bash
# Build and run the CTRL and register reset bench

set -u
cd "$(dirname "$0")/../.."

# RTL_DIR runs the bench on another copy of the RTL, BUILD_DIR keeps its build apart and JOBS sets the build
# threads. With the argument "fails" the bench runs instead on edited copies of the RTL, and passes only if it fails
# on each for the right reason.
rtl_dir=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/ctrl/bench}
mkdir -p "$build"

bench_files=(model/ref/ibecc_ref_gf_pkg.sv model/ref/ibecc_ref_rs_pkg.sv model/ref/ibecc_ref_map_pkg.sv
             model/ref/ibecc_ref_memory_pkg.sv tb/ibecc_tb_pkg.sv tb/ibecc_tb_core.sv tb/ibecc_tb_sequencer.sv
             tb/ibecc_tb_regs.sv tb/ibecc_tb_slot_monitor.sv tests/ctrl/ibecc_ctrl_tb.sv)

# build the bench on one RTL folder and run it; the verdict is the exit status, the log is $2/run.log
run_bench() {
  local rtl=$1 out=$2 plusargs=${3:-} start status seconds last log
  local -a rtl_files
  mkdir -p "$out"
  mapfile -t rtl_files < <(python3 -c 'import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)' "$rtl")
  echo "ctrl: building from $rtl into $out"
  start=$(date +%s)
  if ! verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --top-module ibecc_ctrl_tb -Mdir "$out" \
      "${rtl_files[@]}" model/macros/*.sv tests/models/asap7_cells.sv "${bench_files[@]}" > "$out/build.log" 2>&1; then
    grep -E '%Error' "$out/build.log" | head -20
    echo "ctrl: build failed, see $out/build.log"
    return 2
  fi
  echo "ctrl: built in $(( $(date +%s) - start )) s"

  # run as the sign-off bench check does, and judge the last line
  log=$out/run.log
  start=$(date +%s.%N)
  timeout 1800 "$out/Vibecc_ctrl_tb" +period_ns=1 $plusargs 2>&1 | tee "$log" | grep -E '^(ctrl|BENCH)' | grep -v 'DRAM compared'
  status=${PIPESTATUS[0]}
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "ctrl: failed after $seconds s, last line: $last (log $log)"
    return 1
  fi
  echo "ctrl: passed in $seconds s"
  return 0
}

# run on an edited copy of the RTL and expect a failure of one named check; a fifth argument runs only that part
# of the bench (+only)
expect_failure() {
  local name=$1 file=$2 edit=$3 check=$4 part=${5:-} copy=$build/fails/$1
  rm -rf "$copy" && mkdir -p "$copy/rtl"
  cp "$rtl_dir"/*.sv "$copy/rtl/"
  sed -i "$edit" "$copy/rtl/$file"
  if cmp -s "$rtl_dir/$file" "$copy/rtl/$file"; then
    echo "ctrl: FAIL, the edit for $name left $file unchanged"
    return 1
  fi
  echo "ctrl: $name, $file edited:"
  diff "$rtl_dir/$file" "$copy/rtl/$file" | grep '^[<>]' | sed 's/^/ctrl:   /'
  run_bench "$copy/rtl" "$copy/bench" ${part:++only=$part}
  if [ $? -ne 1 ]; then
    echo "ctrl: FAIL, the bench did not fail on $name"
    return 1
  fi
  if ! grep -q "BENCH FAIL $check:" "$copy/bench/run.log"; then
    echo "ctrl: FAIL, the bench failed on $name, but not in $check"
    return 1
  fi
  grep -m 2 "BENCH FAIL $check:" "$copy/bench/run.log" | cut -c1-160 | sed 's/^/ctrl:   /'
  echo "ctrl: the bench failed on $name as it must"
}

if [ "${1:-}" = fails ]; then
  failed=0
  # a bank that takes a write that met the reset, as release 1.2 did
  expect_failure stale_write ibecc_regs.sv 's/ || bank_stale;/;/' write_meets_reset || failed=1
  # a walker that restarts on a start while busy
  expect_failure flush_restart ibecc_flush.sv 's/case (state_q)/case (flush_start ? FLUSH_IDLE : state_q)/' \
    flush_write_while_busy || failed=1
  # a walker that takes a start while its last write-back waits
  expect_failure flush_restart_finishing ibecc_flush.sv \
    's/        default: begin/        default: if (flush_start) state_q <= FLUSH_DRAIN; else begin/' \
    flush_write_while_busy flush || failed=1
  # the same stale-free bank against both resets released in turn
  expect_failure stale_write_overlap ibecc_regs.sv 's/ || bank_stale;/;/' reset_overlap overlap || failed=1
  # a core reset that clears an acknowledge already given, with reg_ack following the synchronized acknowledge
  expect_failure ack_cleared ibecc_cfg_port.sv \
    's/cross_ack_q <= cross_ack_q \&\& cross_req_sync;/cross_ack_q <= 1'"'"'b0;/
     s/if (cross_req_q \&\& !reg_ack \&\& cross_ack_sync) begin/if (!reg_ack \&\& cross_ack_sync) begin/
     s/end else if (!cross_req_q \&\& reg_ack \&\& !cross_ack_sync) begin/end else if (reg_ack \&\& !cross_ack_sync) begin/' \
    register_ack_once pulses || failed=1
  # a held answer that the core reset overwrites
  expect_failure answer_cleared ibecc_cfg_port.sv \
    '/take the request and the answer/,$ s/if (core_busy_q \&\& bank_done) begin/if ((core_busy_q \&\& bank_done) || core_rst) begin/' \
    reset_pulse_read pulses || failed=1
  # a front end that keeps its request through cfg_rst_n
  expect_failure request_kept ibecc_cfg_port.sv '0,/cross_req_q <= 1.b0;/s//cross_req_q <= cross_req_q;/' \
    register_ack_once cfg || failed=1
  # CTRL.enable cleared by a CTRL write in a flush, as release 1.2 did, with any terms that later releases add to
  # the refusal removed as well
  expect_failure enable_cleared ibecc_regs.sv \
    's/|| (cfg_enable \&\& hit_ctrl \&\& !bank_wdata\[0\] \&\& (flush_busy || bank_wdata\[1\][^)]*))//' \
    ctrl_enable_in_flush enable || failed=1
  # a lane-ready flag that waits for read data
  expect_failure lane_ready_late ibecc_rd_channel.sv 's/lane_ready_q <= 1.b1;/lane_ready_q <= capture_valid_q;/' \
    rclk_after_reset rclk || failed=1
  if [ "$failed" -ne 0 ]; then
    echo "ctrl: FAIL"
    exit 1
  fi
  echo "ctrl: PASS, the bench failed on every edited copy"
  exit 0
fi

if run_bench "$rtl_dir" "$build"; then
  echo "ctrl: PASS"
  exit 0
fi
echo "ctrl: FAIL"
exit 1
