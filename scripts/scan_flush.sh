#!/usr/bin/env bash
# Scan flush simulation

set -u
cd "$(dirname "$0")/.."

# A first argument --broken CHAIN runs the flush on a copy of the netlist with that chain broken
broken=""
if [ "${1:-}" = "--broken" ]; then
  broken=$2
  shift 2
fi
netlist=${1:-build/flow/place.v}
chains=${2:-build/flow/scan_chains.tsv}
build=${SCAN_FLUSH_BUILD:-build/scan-flush}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
time_limit=${SCAN_FLUSH_TIME_LIMIT:-600}
bench=tests/scan/scan_flush_tb.sv

fail() {
  echo "scan_flush: FAIL, $*"
  exit 1
}

# Check the simulator command and the inputs
if [ -z "${SIMULATION:-}" ]; then
  fail "SIMULATION names no simulator (run through make)"
fi
for file in "$netlist" "$chains" "$bench" tests/models/asap7_cells.sv; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

# Copy the netlist and chain list first, because the flow may rewrite them during the run
name=$(basename "$netlist" .v)
if [ -n "$broken" ]; then
  name=${name}_broken_chain_$broken
fi
run=$build/$name
rm -rf "$run"
mkdir -p "$run"
cp "$chains" "$run/scan_chains.tsv"
if [ -n "$broken" ]; then
  python3 scripts/scan_chains.py break "$netlist" "$run/scan_chains.tsv" "$broken" "$run/netlist.v" \
    || fail "could not break chain $broken"
else
  cp "$netlist" "$run/netlist.v"
fi
echo "scan_flush: netlist $netlist, chains $chains, results in $run"

# Build the cell models from the libraries, leaving out the cells that the project models itself
models=$run/asap7_liberty_cells.v
own_cells=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tests/models/asap7_cells.sv | tr '\n' ' ')
read_libraries=""
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* 2>/dev/null | head -n 1)
    [ -n "$library" ] || fail "no $group $vt library in $platform/lib/NLDM"
    read_libraries+="read_liberty -ignore_miss_func $library; "
  done
done
if ! TMPDIR=/tmp yosys -q -l "$run/yosys.log" \
    -p "$read_libraries delete $own_cells; write_verilog -noattr $models" > /dev/null 2>&1; then
  fail "the cell models did not build, see $run/yosys.log"
fi
echo "scan_flush: $(grep -c '^module' "$models") cell models from the libraries, $(echo $own_cells | wc -w) from tests/models"

# Trace each chain in the netlist for its length and polarity
python3 scripts/scan_chains.py expect "$run/netlist.v" "$run/scan_chains.tsv" "$run/scan_flush_chains_pkg.sv" \
  | tee "$run/trace.log"
trace_status=${PIPESTATUS[0]}
[ -s "$run/scan_flush_chains_pkg.sv" ] || fail "the chain trace wrote no expected values"

# List the package, the models, the netlist and the testbench
list=$run/files.f
printf "%s\n" "$run/scan_flush_chains_pkg.sv" "$models" tests/models/asap7_cells.sv model/macros/*.sv \
  "$run/netlist.v" "$bench" > "$list"

# Shift from X, with a time limit
log=$run/simulation.log
start=$(date +%s.%N)
timeout "$time_limit" $SIMULATION -f "$list" --top scan_flush_tb 2>&1 | tee "$log" | grep --line-buffered '^scan_flush:'
status=${PIPESTATUS[0]}
seconds=$(echo "$(date +%s.%N) - $start" | bc)
if [ "$status" -eq 124 ]; then
  fail "the simulation ran past $time_limit s, see $log"
fi

# Judge by the exit codes and the verdict of every chain
passed=$(grep -cE '^scan_flush: chain [0-9]+ .*, pass$' "$log")
expected=$(sed -n 's/^  localparam int CHAINS = \([0-9]*\);/\1/p' "$run/scan_flush_chains_pkg.sv")
verdict=$(grep -E '^scan_flush: (PASS|FAIL)' "$log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$trace_status" -ne 0 ] || [ "$passed" != "$expected" ] || [ "${verdict%%,*}" != "scan_flush: PASS" ]; then
  grep -m 10 -iE 'error|fatal' "$log"
  printf "scan_flush: FAIL, %s of %s chains passed (simulation exit %d, trace exit %d, %.1f s), see %s\n" \
    "$passed" "${expected:-?}" "$status" "$trace_status" "$seconds" "$log"
  exit 1
fi
printf "scan_flush: PASS, %s of %s chains flushed with the right length and polarity (%.1f s)\n" \
  "$passed" "$expected" "$seconds"
