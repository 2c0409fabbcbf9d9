#!/usr/bin/env bash
# Unit tests of the PHY side, wrappers and registers

set -u

root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/phy}"
seed="${SEED:-1}"
mkdir -p "$build"

rtl="$root/rtl"
macros="$root/model/macros"
cells="$root/tests/models/asap7_cells.sv"
bench="$root/tests/unit/phy"

declare -A sources
sources[tb_macros]="$rtl/ibecc_ram_chk_data.sv $rtl/ibecc_ram_chk_tag.sv $rtl/ibecc_rf_wmb_data.sv
  $rtl/ibecc_rf_wmb_mask.sv $macros/fakeram_256x128.sv $macros/fakeram7_64x28.sv $macros/fakeregfile_128x64.sv
  $macros/fakeregfile_64x64.sv"
sources[tb_wclk_fwd]="$cells $rtl/ibecc_clock_gate.sv $rtl/ibecc_wclk_fwd.sv"
sources[tb_rd_channel]="$cells $rtl/ibecc_pkg.sv $rtl/ibecc_sync2.sv $rtl/ibecc_reset_sync.sv
  $rtl/ibecc_clock_gate.sv $rtl/ibecc_async_fifo.sv $rtl/ibecc_rd_channel.sv"
sources[tb_wr_queue]="$cells $rtl/ibecc_pkg.sv $rtl/ibecc_clock_gate.sv $rtl/ibecc_wr_queue.sv"
sources[tb_regs]="$rtl/ibecc_pkg.sv $rtl/ibecc_sync2.sv $rtl/ibecc_reset_sync.sv $rtl/ibecc_regs.sv
  $rtl/ibecc_cfg_port.sv"

tests="${*:-elaborate tb_macros tb_wclk_fwd tb_rd_channel tb_wr_queue tb_regs}"
passed=0
failed=0

# Elaborate each module alone in both front ends.
elaborate() {
  local all="$rtl/ibecc_pkg.sv $rtl/ibecc_sync2.sv $rtl/ibecc_reset_sync.sv $rtl/ibecc_clock_gate.sv"
  all="$all $rtl/ibecc_wclk_fwd.sv $rtl/ibecc_async_fifo.sv $rtl/ibecc_rd_channel.sv $rtl/ibecc_wr_queue.sv"
  all="$all $rtl/ibecc_regs.sv $rtl/ibecc_cfg_port.sv $rtl/ibecc_ram_chk_data.sv $rtl/ibecc_ram_chk_tag.sv"
  all="$all $rtl/ibecc_rf_wmb_data.sv $rtl/ibecc_rf_wmb_mask.sv $macros/*.sv $cells"
  local status=0
  for top in ibecc_rd_channel ibecc_wr_queue ibecc_regs ibecc_cfg_port ibecc_wclk_fwd \
             ibecc_ram_chk_data ibecc_ram_chk_tag ibecc_rf_wmb_data ibecc_rf_wmb_mask; do
    echo "   $top"
    # shellcheck disable=SC2086
    if ! verilator --lint-only --top-module "$top" $all > "$build/elaborate/$top.lint.log" 2>&1; then
      echo "   $top: lint failed, see $build/elaborate/$top.lint.log"
      status=1
    fi
    # shellcheck disable=SC2086
    if ! TMPDIR=/tmp yosys -q -p "read_slang $all --top $top; hierarchy -check -top $top" \
        > "$build/elaborate/$top.slang.log" 2>&1; then
      echo "   $top: read_slang failed, see $build/elaborate/$top.slang.log"
      status=1
    fi
  done
  return $status
}

for test in $tests; do
  if [ "$test" = elaborate ]; then
    echo "== elaborate: lint and read_slang of each module"
    mkdir -p "$build/elaborate"
    if elaborate; then
      echo "PASS elaborate"
      passed=$((passed + 1))
    else
      echo "FAIL elaborate"
      failed=$((failed + 1))
    fi
    continue
  fi
  work="$build/$test"
  mkdir -p "$work"
  echo "== $test: building"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 4 --timescale 1ps/1ps -Wall -Wno-fatal \
      --x-assign unique --x-initial unique --top-module "$test" -Mdir "$work" \
      ${sources[$test]} "$bench/$test.sv" > "$work/build.log" 2>&1; then
    echo "FAIL $test (build, see $work/build.log)"
    failed=$((failed + 1))
    continue
  fi
  echo "== $test: running with seed $seed"
  timeout 900 "$work/V$test" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$work/run.log" 2>&1
  grep -v -E "^- |^(PASS|FAIL) " "$work/run.log"
  if grep -q "^PASS $test" "$work/run.log" && ! grep -q -E "^FAIL|%Error" "$work/run.log"; then
    echo "PASS $test"
    passed=$((passed + 1))
  else
    echo "FAIL $test"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
