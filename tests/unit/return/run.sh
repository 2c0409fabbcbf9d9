#!/usr/bin/env bash
# Unit tests of the read return side and the top-level smoke test

set -u

root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/return/unit}"
mkdir -p "$build"

rtl="$root/rtl"
cells="$root/tests/models/asap7_cells.sv"
macros="$root/model/macros"
bench="$root/tests/unit/return"

return_sources="$rtl/ibecc_pkg.sv $rtl/ibecc_gf_pkg.sv $cells $rtl/ibecc_sync2.sv $rtl/ibecc_reset_sync.sv
  $rtl/ibecc_clock_gate.sv $rtl/ibecc_async_fifo.sv $rtl/ibecc_rd_channel.sv $rtl/ibecc_syndrome.sv
  $rtl/ibecc_erasure_fix.sv $rtl/ibecc_corr_erasure_select.sv $rtl/ibecc_corr_kes.sv $rtl/ibecc_corr_chien.sv
  $rtl/ibecc_corr_unit.sv $rtl/ibecc_corr_pool.sv $rtl/ibecc_rd_align.sv $rtl/ibecc_decode_path.sv
  $rtl/ibecc_return_line.sv $rtl/ibecc_return_buf.sv $rtl/ibecc_return.sv"
top_sources="$rtl/ibecc_pkg.sv $rtl/ibecc_gf_pkg.sv $(ls "$rtl"/*.sv | grep -v '_pkg\.sv$' | tr '\n' ' ') $cells
  $macros/*.sv"

# rclk phases of channels A and B in ps, against clk_core
phases="${PHASES:-0:0 250:700 500:120 880:430}"

passed=0
failed=0

result() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1"
    failed=$((failed + 1))
  fi
}

# Elaborate the return side and the top in the synthesis front end.
echo "== elaborate ibecc_return and ibecc with read_slang"
for top in ibecc_return ibecc; do
  log="$build/elaborate_$top.log"
  if [ "$top" = ibecc ]; then
    files="$top_sources"
  else
    files="$return_sources"
  fi
  files="$(echo $files)"
  yosys -q -l "$log" -p "read_slang $files --top $top; hierarchy -top $top" > /dev/null 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^ERROR" "$log"; then
    status=1
  fi
  result "elaborate $top" $status
done

# Build and run the return-side bench at several rclk phases.
echo "== build tb_return"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/tb_return" \
  --top-module tb_return -o tb_return $return_sources "$bench/tb_return.sv" > "$build/tb_return_build.log" 2>&1
status=$?
result "build tb_return" $status
if [ $status -eq 0 ]; then
  for phase in $phases; do
    phase_a="${phase%%:*}"
    phase_b="${phase##*:}"
    echo "== tb_return, rclk_a at $phase_a ps, rclk_b at $phase_b ps"
    log="$build/tb_return_${phase_a}_${phase_b}.log"
    timeout 600 "$build/tb_return/tb_return" "+phase_a=$phase_a" "+phase_b=$phase_b" > "$log" 2>&1
    grep -E "^(pass|FAIL|ERROR|clean read|failed pins|fill and|errored burst)" "$log" | head -60
    status=1
    if grep -q "^PASS tb_return" "$log"; then
      status=0
    fi
    result "tb_return at phases $phase_a/$phase_b" $status
  done
fi

# Build and run the smoke test of the whole block.
echo "== build tb_top"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/tb_top" \
  --top-module tb_top -o tb_top $top_sources "$bench/tb_top.sv" > "$build/tb_top_build.log" 2>&1
status=$?
result "build tb_top" $status
if [ $status -eq 0 ]; then
  echo "== tb_top"
  log="$build/tb_top.log"
  timeout 600 "$build/tb_top/tb_top" > "$log" 2>&1
  grep -E "^(pass|FAIL|ERROR|STATUS)" "$log"
  status=1
  if grep -q "^PASS tb_top" "$log"; then
    status=0
  fi
  result "tb_top" $status
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
