#!/usr/bin/env bash
# Build and run the ECC datapath unit testbenches with Verilator

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/ecc
seed=${SEED:-1}
jobs=${JOBS:-4}
here=tests/unit/ecc

declare -A sources
sources[tb_gf_pkg]="rtl/ibecc_gf_pkg.sv"
sources[tb_encoder]="rtl/ibecc_pkg.sv rtl/ibecc_gf_pkg.sv rtl/ibecc_syndrome.sv rtl/ibecc_encoder.sv"
sources[tb_syndrome]="rtl/ibecc_pkg.sv rtl/ibecc_gf_pkg.sv rtl/ibecc_syndrome.sv"
sources[tb_erasure_fix]="rtl/ibecc_pkg.sv rtl/ibecc_gf_pkg.sv rtl/ibecc_erasure_fix.sv"
sources[tb_corr_unit]="rtl/ibecc_pkg.sv rtl/ibecc_gf_pkg.sv rtl/ibecc_corr_erasure_select.sv rtl/ibecc_corr_kes.sv rtl/ibecc_corr_chien.sv rtl/ibecc_corr_unit.sv"
order="tb_gf_pkg tb_encoder tb_syndrome tb_erasure_fix tb_corr_unit"

tests=${*:-$order}
passed=0
failed=0

if ! command -v verilator >/dev/null; then
  echo "FAIL verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

cd "$root" || exit 1
mkdir -p "$build"

for test in $tests; do
  if [ -z "${sources[$test]:-}" ]; then
    echo "FAIL $test: unknown test"
    failed=$((failed + 1))
    continue
  fi
  out=$build/$test
  mkdir -p "$out"

  # build
  echo "== $test: building"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD -Irtl \
      -Mdir "$out/obj" --top-module "$test" ${sources[$test]} $here/ecc_ref_pkg.sv $here/$test.sv \
      > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "FAIL $test: build failed, see $out/build.log"
    failed=$((failed + 1))
    continue
  fi

  # run and keep the log
  echo "== $test: running with seed $seed"
  "$out/obj/V$test" +seed="$seed" 2>&1 | grep -v '^- ' | tee "$out/run.log"
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ] && grep -q "^PASS $test" "$out/run.log" && ! grep -q "^FAIL" "$out/run.log"; then
    echo "PASS $test"
    passed=$((passed + 1))
  else
    echo "FAIL $test"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
