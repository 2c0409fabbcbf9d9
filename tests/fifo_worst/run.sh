#!/usr/bin/env bash
# Read FIFO worst-case bench

set -u
cd "$(dirname "$0")/../.."

# RTL_DIR runs the bench on another copy of the RTL, BUILD_DIR keeps its build apart
rtl_dir=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/fifo_worst}
mkdir -p "$build"

mapfile -t design_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
models=(model/macros/*.sv tests/models/asap7_cells.sv)
bench=(model/ref/ibecc_ref_gf_pkg.sv model/ref/ibecc_ref_rs_pkg.sv model/ref/ibecc_ref_map_pkg.sv
       model/ref/ibecc_ref_memory_pkg.sv tb/ibecc_tb_pkg.sv tb/ibecc_tb_core.sv tb/ibecc_tb_sequencer.sv
       tb/ibecc_tb_regs.sv tests/fifo_worst/ibecc_fifo_worst_tb.sv)
checkers=(tests/read_fifo/ibecc_fifo_overrun_check.sv tests/fifo_worst/ibecc_hold_check.sv)
flags=(--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style)

failed=0

note() {
  echo "fifo_worst: $*"
}

# build the bench from one copy of the RTL into its own folder
build_bench() {
  local name=$1 source=$2
  local rtl_files=("${design_files[@]/#rtl\//$source/}")
  note "building $name from $source"
  mkdir -p "$build/$name"
  if ! verilator "${flags[@]}" --top-module ibecc_fifo_worst_tb -Mdir "$build/$name" -o "$name" "${rtl_files[@]}" \
      "${models[@]}" "${bench[@]}" "${checkers[@]}" > "$build/$name/build.log" 2>&1; then
    grep -E '%Error' "$build/$name/build.log" | head -10
    note "FAIL, build of $name failed, see $build/$name/build.log"
    exit 1
  fi
}

# judge a run as the sign-off does: last line BENCH PASS, no BENCH FAIL, error or crash
bench_passes() {
  local log=$1 status=$2 last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"
}

# figures of a run: the overrun checker's highest count, the bench's count at a held READ's pop, its derived
# count, overrun and stall reports
checker_highest() {
  grep -o 'highest occupancy [0-9]* of' "$1" | awk '{print $3}' | sort -n | tail -n 1
}

summary_field() {
  grep -E '^fifo worst: [0-9]+ cases' "$1" | tail -n 1 | sed -n "s/.*$2.*/\1/p"
}

overruns_in() {
  grep -c 'entries are held' "$1"
}

stalls_in() {
  grep -c 'stops the pop' "$1"
}

run_bench() {
  local name=$1 log=$2
  shift 2
  timeout 300 "$build/$name/$name" +period_ns=1 "$@" > "$log" 2>&1
}

# 1. the bench at the real depth: every case holds its READ, no hold stops a pop, the derived count is reached
build_bench worst "$rtl_dir"
log=$build/worst/run.log
note "running the cases at the real depth"
start=$(date +%s.%N)
run_bench worst "$log"
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep -E '^fifo worst: [0-9]+ cases (done|,)' "$log" | sed 's/^/  /'
grep -E '^hold check' "$log" | tail -n 1 | sed 's/.*: /  hold check: /'
derived=$(summary_field "$log" 'derived \([0-9]*\))')
at_pop=$(summary_field "$log" 'at its pop \([0-9]*\) ')
highest=$(checker_highest "$log")
note "derived worst case ${derived:-none}, reached ${at_pop:-none} at a held READ's pop, ${highest:-none} by the overrun checker"
if bench_passes "$log" $status && [ -n "$derived" ] && [ "${at_pop:-0}" -eq "$derived" ] \
    && [ "${highest:-0}" -eq "$derived" ] && [ "$(overruns_in "$log")" -eq 0 ] && [ "$(stalls_in "$log")" -eq 0 ]; then
  note "real depth: pass in $seconds s"
else
  grep -m 6 -E 'BENCH FAIL|%Error' "$log" | sed 's/^/  /'
  note "real depth: FAIL (exit $status) in $seconds s, see $log"
  failed=$((failed + 1))
fi
derived=${derived:-6}

# 2. FIFOs of exactly the derived depth must not overrun, and one entry fewer must
for depth in "$derived" $((derived - 1)); do
  log=$build/worst/depth_$depth.log
  note "running with the checker taking the FIFOs as $depth entries deep"
  run_bench worst "$log" +fifo_shallower=$((8 - depth))
  status=$?
  overruns=$(overruns_in "$log")
  if [ "$depth" -eq "$derived" ]; then
    if bench_passes "$log" $status && [ "$overruns" -eq 0 ]; then
      note "depth $depth: no overrun, as derived"
    else
      grep -m 2 -E 'entries are held|BENCH FAIL' "$log" | sed 's/^/  /'
      note "depth $depth: FAIL, the derived depth overruns, see $log"
      failed=$((failed + 1))
    fi
  else
    if [ "$overruns" -ne 0 ]; then
      grep -m 1 'entries are held' "$log" | sed 's/.*fifo check /  /'
      note "depth $depth: the overrun check fires, as it must one entry below the derived depth"
    else
      note "depth $depth: FAIL, the overrun check stays silent one entry below the derived depth"
      failed=$((failed + 1))
    fi
  fi
done

# 3. A copy of the RTL whose tracker releases a held READ three cycles late, as if three older check words were
# written first. Its holds must stop pops and raise the count above the derived one.
late_rtl=$build/late_release_rtl
rm -rf "$late_rtl"
mkdir -p "$late_rtl"
cp "$rtl_dir"/*.sv "$late_rtl"/
sed -i -e 's/^  logic \[OP_SLOTS-1:0\] op_valid_q;$/&\n  logic [2:0][OP_SLOTS-1:0] late_q;/' \
  -e "s/^      op_valid_q <= '0;$/&\n      late_q <= '0;/" \
  -e 's/^      op_valid_q <= op_valid;$/&\n      late_q <= {late_q[1:0], op_valid};/' \
  -e 's/^  assign op_done = op_valid_q & ~op_valid;$/  assign op_done = late_q[2] \& ~late_q[1] \& ~late_q[0] \& ~op_valid;/' \
  -e 's/^  assign head_hold = ~head_fill & (|(wait_q\[head_q\] & op_valid));$/  assign head_hold = ~head_fill \& (|(wait_q[head_q] \& (op_valid | late_q[0] | late_q[1] | late_q[2])));/' \
  "$late_rtl/ibecc_tracker.sv"
if [ "$(grep -c 'late_q' "$late_rtl/ibecc_tracker.sv")" -ne 5 ]; then
  note "FAIL, the late release could not be applied to $late_rtl/ibecc_tracker.sv"
  exit 1
fi
build_bench late_release "$late_rtl"
log=$build/late_release/run.log
note "running the copy that releases held READs three cycles late, which must fail"
run_bench late_release "$log"
status=$?
late_pop=$(summary_field "$log" 'at its pop \([0-9]*\) ')
stalls=$(stalls_in "$log")
if ! bench_passes "$log" $status && [ "$stalls" -ne 0 ] && [ "${late_pop:-0}" -gt "$derived" ]; then
  grep -m 1 'stops the pop' "$log" | sed 's/.*hold check /  /'
  note "late release: fails as it must, with $stalls stall report(s) and ${late_pop} entries at a held READ's pop"
else
  note "late release: FAIL, the checks did not see the late release (exit $status, ${stalls} stall reports, ${late_pop:-no} entries at the pop)"
  failed=$((failed + 1))
fi

if [ "$failed" -ne 0 ]; then
  note "$failed step(s) failed"
  exit 1
fi
note "all steps passed"
