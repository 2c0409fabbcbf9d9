#!/usr/bin/env bash
# Unit test of the issue side

set -u

root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/issue}/tb_issue"
seed="${SEED:-1}"
mkdir -p "$build"

# RTL_DIR runs the bench on another copy of the RTL
rtl="${RTL_DIR:-$root/rtl}"
macros="$root/model/macros"
ref="$root/model/ref"

issue="ibecc_source_fifo ibecc_wmb_cam ibecc_wmb ibecc_cache_state ibecc_cache_data ibecc_tracker ibecc_sched
  ibecc_encode_path ibecc_lookup ibecc_flush ibecc_issue"
issue_files=""
for name in $issue; do
  issue_files="$issue_files $rtl/$name.sv"
done

sources="$ref/ibecc_ref_gf_pkg.sv $ref/ibecc_ref_rs_pkg.sv $rtl/ibecc_pkg.sv $rtl/ibecc_gf_pkg.sv $issue_files
  $rtl/ibecc_encoder.sv $rtl/ibecc_wr_queue.sv $rtl/ibecc_clock_gate.sv $root/tests/models/asap7_cells.sv
  $rtl/ibecc_ram_chk_data.sv $rtl/ibecc_ram_chk_tag.sv $rtl/ibecc_rf_wmb_data.sv $rtl/ibecc_rf_wmb_mask.sv
  $macros/fakeram_256x128.sv $macros/fakeram7_64x28.sv $macros/fakeregfile_128x64.sv $macros/fakeregfile_64x64.sv"

# lint the issue side; warnings in the other units' files are theirs to report
echo "== ibecc_issue: lint"
# shellcheck disable=SC2086
verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM --top-module ibecc_issue $sources \
  > "$build/lint.log" 2>&1
lint_count=0
for name in $issue; do
  count=$(grep -c "^%\(Warning\|Error\)[^:]*: $rtl/$name.sv:" "$build/lint.log")
  lint_count=$((lint_count + count))
done
if [ "$lint_count" -ne 0 ]; then
  grep "^%\(Warning\|Error\)" "$build/lint.log"
  echo "FAIL tb_issue (lint: $lint_count warnings in the issue side)"
  exit 1
fi

echo "== tb_issue: building"
# Loops are not unrolled, because the bench's reference encoder would otherwise expand at every call site.
# shellcheck disable=SC2086
if ! verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --unroll-count 1 --top-module tb_issue -Mdir "$build" \
    $sources "$root/tests/unit/issue/tb_issue.sv" > "$build/build.log" 2>&1; then
  echo "FAIL tb_issue (build, see $build/build.log)"
  exit 1
fi

echo "== tb_issue: running with seed $seed"
"$build/Vtb_issue" +verilator+seed+"$seed" +verilator+rand+reset+2 "${@}" 2>&1 | tee "$build/run.log"
if grep -q "^PASS tb_issue" "$build/run.log" && ! grep -q -E "^FAIL|%Error" "$build/run.log"; then
  echo "PASS tb_issue"
  exit 0
fi
echo "FAIL tb_issue"
exit 1
