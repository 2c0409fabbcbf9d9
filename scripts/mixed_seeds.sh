#!/usr/bin/env bash
# Mixed phase of the workload by seed

set -u
cd "$(dirname "$0")/.."

# MIXED_BUILD keeps the build apart, MIXED_MIN is the figure that every seed must reach
build=${MIXED_BUILD:-build/mixed-seeds}
minimum=${MIXED_MIN:-31.9}
seeds=("" 1 2 3)

# Build the testbench from design.json's sources
mapfile -t rtl_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
mkdir -p "$build"
echo "mixed_seeds: building the testbench into $build"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ibecc_tb -Mdir "$build" \
    "${rtl_files[@]}" model/macros/*.sv tests/models/asap7_cells.sv "${bench_files[@]}" > "$build/build.log" 2>&1; then
  grep -E '%Error|error:' "$build/build.log" | head -20
  echo "mixed_seeds: FAIL, the build failed, see $build/build.log"
  exit 1
fi

# Run the workload once per seed and take the mixed phase with its idle cycles by cause
failed=0
for seed in "${seeds[@]}"; do
  name=${seed:+seed $seed}
  name=${name:-default seed}
  log="$build/workload_${seed:-default}.log"
  "$build/Vibecc_tb" +test=workload ${seed:++seed=$seed} +period_ns=1 > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figure=$(sed -n 's/^FIGURE mixed_phy_bytes_per_cycle \([0-9.]*\)$/\1/p' "$log")
  idle=$(grep -E '^workload mixed phase: [0-9]+ of [0-9]+ PHY cycles idle' "$log")
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ -z "$figure" ] || [ -z "$idle" ]; then
    echo "mixed_seeds: $name: FAIL, the run did not pass or gave no mixed figure, see $log"
    failed=1
    continue
  fi
  verdict=pass
  if awk -v figure="$figure" -v minimum="$minimum" 'BEGIN { exit !(figure < minimum) }'; then
    verdict=FAIL
    failed=1
  fi
  echo "mixed_seeds: $name: $figure bytes per cycle, at least $minimum, $verdict"
  echo "mixed_seeds:   ${idle#workload mixed phase: }"
  grep -E '^workload mixed phase: +[0-9]+ idle cycles' "$log" | sed 's/^workload mixed phase: */mixed_seeds:   /'
done

if [ $failed -ne 0 ]; then
  echo "mixed_seeds: FAIL"
  exit 1
fi
echo "mixed_seeds: PASS, every seed at least $minimum bytes per cycle"
