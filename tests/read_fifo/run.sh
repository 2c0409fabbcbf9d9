#!/usr/bin/env bash
# Read FIFO bound bench and overrun check

set -u
cd "$(dirname "$0")/../.."

# RTL_DIR runs the benches on a copy of the RTL, for example with a fix applied
rtl_dir=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/fifo_bound}
mkdir -p "$build"

mapfile -t design_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
rtl_files=("${design_files[@]/#rtl\//$rtl_dir/}")
mapfile -t locked_bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
models=(model/macros/*.sv tests/models/asap7_cells.sv)
references=(model/ref/ibecc_ref_gf_pkg.sv model/ref/ibecc_ref_rs_pkg.sv model/ref/ibecc_ref_map_pkg.sv
            model/ref/ibecc_ref_memory_pkg.sv)
bench=("${references[@]}" tb/ibecc_tb_pkg.sv tb/ibecc_tb_core.sv tb/ibecc_tb_sequencer.sv tb/ibecc_tb_regs.sv
       tests/read_fifo/ibecc_fifo_bound_tb.sv)
checker=(tests/read_fifo/ibecc_fifo_overrun_check.sv)
flags=(--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style)

failed=0

note() {
  echo "read_fifo: $*"
}

# build one bench into its own folder
build_bench() {
  local name=$1 top=$2
  shift 2
  note "building $name against $rtl_dir"
  mkdir -p "$build/$name"
  if ! verilator "${flags[@]}" --top-module "$top" -Mdir "$build/$name" -o "$name" "$@" \
      > "$build/$name/build.log" 2>&1; then
    grep -E '%Error' "$build/$name/build.log" | head -10
    note "build of $name failed, see $build/$name/build.log"
    exit 1
  fi
}

# run a bench and judge it as the sign-off does: last line BENCH PASS, no BENCH FAIL, error or crash
bench_passes() {
  local log=$1 status=$2 last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"
}

# highest occupancy seen by the checker, over all four FIFOs and per FIFO
highest_of() {
  grep -o 'highest occupancy [0-9]*' "$1" | awk '{print $3}' | sort -n | tail -n 1
}

per_fifo() {
  grep 'highest occupancy' "$1" | sed 's/.*dut\.\(u_rd_channel_[ab]\)\.lane_fifo\[\([01]\)\].*highest occupancy \([0-9]*\).*/\1 lane \2: \3/' |
    sort -k1,3 | awk '{key = $1 " " $2 " " $3; value[key] = $4} END {for (k in value) print "  " k " " value[k]}' | sort
}

overruns_in() {
  grep -c 'entries are held' "$1"
}

# 1. the bench as the sign-off runs it, without the checker
build_bench fifo_bound_tb ibecc_fifo_bound_tb "${rtl_files[@]}" "${models[@]}" "${bench[@]}"
note "running the bench without the checker"
log="$build/fifo_bound_tb/run.log"
start=$(date +%s.%N)
timeout 120 "$build/fifo_bound_tb/fifo_bound_tb" +period_ns=1 > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep -E '^fifo bound:' "$log" | sed 's/^/  /'
if bench_passes "$log" $status; then
  note "bench: pass in $seconds s"
else
  grep -m 6 'BENCH FAIL' "$log" | sed 's/^/  /'
  note "bench: FAIL (exit $status) in $seconds s, see $log"
  failed=$((failed + 1))
fi

# 2. the bench with the checker bound into every read FIFO, at the real depth and shallower
build_bench fifo_bound_checked ibecc_fifo_bound_tb "${rtl_files[@]}" "${models[@]}" "${bench[@]}" "${checker[@]}"
for shallower in 0 1 2 3; do
  log="$build/fifo_bound_checked/shallower_$shallower.log"
  note "running the bench with the checker, FIFOs taken as $((8 - shallower)) entries deep"
  timeout 120 "$build/fifo_bound_checked/fifo_bound_checked" +fifo_shallower=$shallower +period_ns=1 > "$log" 2>&1
  status=$?
  overruns=$(overruns_in "$log")
  highest=$(highest_of "$log")
  if [ "$shallower" -eq 0 ]; then
    per_fifo "$log"
    if bench_passes "$log" $status; then
      note "bench with checker: pass, highest occupancy ${highest:-none} of 8"
    else
      grep -m 4 -E 'BENCH FAIL|%Error' "$log" | sed 's/^/  /'
      note "bench with checker: FAIL (exit $status), highest occupancy ${highest:-none} of 8, see $log"
      failed=$((failed + 1))
    fi
    worst=${highest:-0}
  else
    note "checker at $((8 - shallower)) entries: $overruns overrun reports, highest occupancy ${highest:-none}"
  fi

  # The check must stay silent wherever the worst case fits, and fire at the first depth that it overruns.
  if [ "$((8 - shallower))" -ge "${worst:-8}" ] && [ "$overruns" -ne 0 ]; then
    grep -m 2 'entries are held' "$log" | sed 's/^/  /'
    note "checker fired at $((8 - shallower)) entries, where the worst case seen fits: FAIL"
    failed=$((failed + 1))
  fi
  if [ "$((8 - shallower))" -lt "${worst:-0}" ]; then
    if [ "$overruns" -eq 0 ]; then
      note "checker silent at $((8 - shallower)) entries, below the worst case seen: FAIL"
      failed=$((failed + 1))
    else
      grep -m 1 'entries are held' "$log" | sed 's/^/  /'
      note "checker fired at $((8 - shallower)) entries, one below the $worst that the worst case holds"
    fi
  fi
done

# 3. the locked testbench with the checker bound in
build_bench locked_checked ibecc_tb "${rtl_files[@]}" "${models[@]}" "${locked_bench[@]}" "${checker[@]}"
for plusargs in "+test=workload" "+test=stalls" "+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[=,]/_/g')
  log="$build/locked_checked/$name.log"
  start=$(date +%s.%N)
  timeout 300 "$build/locked_checked/locked_checked" $plusargs +period_ns=1 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  highest=$(highest_of "$log")
  overruns=$(overruns_in "$log")
  if bench_passes "$log" $status && [ "$overruns" -eq 0 ]; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  note "locked bench $plusargs: $verdict, highest occupancy ${highest:-none} of 8, $overruns overruns, $seconds s"
  grep '^FIGURE' "$log" | sed 's/^/  /'
done

if [ "$failed" -ne 0 ]; then
  note "$failed step(s) failed"
  exit 1
fi
note "all steps passed"
