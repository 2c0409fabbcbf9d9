#!/usr/bin/env bash
# Top-level bench on a gate netlist

set -u
cd "$(dirname "$0")/.."

# usage: scripts/netlist_bench.sh NETLIST TOP BENCH_FILE...
netlist=$1
top=$2
shift 2
build=${NETLIST_BENCH_BUILD:-build/netlist-bench}/$top
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
time_limit=${NETLIST_BENCH_TIME_LIMIT:-900}

fail() {
  echo "netlist_bench: $top: FAIL, $*"
  exit 1
}

# Check the inputs
for file in "$netlist" "$@" tests/models/asap7_cells.sv; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
rm -rf "$build"
mkdir -p "$build"
echo "netlist_bench: $top on $netlist, build in $build"

# Build the cell models from the libraries, leaving out the cells that the project models itself
models=$build/asap7_liberty_cells.v
own_cells=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tests/models/asap7_cells.sv | tr '\n' ' ')
read_libraries=""
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* 2>/dev/null | head -n 1)
    [ -n "$library" ] || fail "no $group $vt library in $platform/lib/NLDM"
    read_libraries+="read_liberty -ignore_miss_func $library; "
  done
done
if ! TMPDIR=/tmp yosys -q -l "$build/yosys.log" \
    -p "$read_libraries delete $own_cells; write_verilog -noattr $models" > /dev/null 2>&1; then
  fail "the cell models did not build, see $build/yosys.log"
fi

# Build the bench around the netlist
start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -Mdir "$build/obj" \
    rtl/ibecc_pkg.sv rtl/ibecc_gf_pkg.sv "$models" tests/models/asap7_cells.sv model/macros/*.sv "$netlist" "$@" \
    > "$build/build.log" 2>&1; then
  grep -m 10 '%Error' "$build/build.log"
  fail "the build failed, see $build/build.log"
fi
echo "netlist_bench: $top built in $(( $(date +%s) - start )) s"

# Run as the sign-off's bench check does and judge the last line
log=$build/run.log
start=$(date +%s)
timeout "$time_limit" "$build/obj/V$top" +period_ns=1 > "$log" 2>&1
status=$?
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
  grep -m 10 -E 'BENCH FAIL|%Error|Assertion' "$log"
  fail "exit $status, last line '$last', see $log"
fi
echo "netlist_bench: $top: PASS in $(( $(date +%s) - start )) s"
