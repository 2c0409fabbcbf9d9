#!/usr/bin/env bash
# Protocol model run

set -euo pipefail

name=$1
deadlock_mode=$2
build_dir=$3
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}

source_file=model/$name.m
verifier_source=$build_dir/$name.c
verifier=$build_dir/$name
log=$build_dir/$name.log

# Check the tools
if ! command -v rumur > /dev/null; then
  echo "$name: FAIL, rumur not found (Debian package rumur)"
  exit 1
fi

mkdir -p "$(readlink -m "$build_dir")"

# Generate and compile the verifier
echo "$name: generating the verifier ($deadlock_mode deadlock detection, $threads threads)"
rumur --deadlock-detection "$deadlock_mode" --threads "$threads" \
  --output "$verifier_source" "$source_file"

echo "$name: compiling"
cc -O2 -mcx16 -o "$verifier" "$verifier_source" -lpthread

# Run it under the time limit
echo "$name: checking, limit $time_limit s, log in $log"
start=$(date +%s)
status=0
timeout "$time_limit" "$verifier" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# Report the result
summary=$(grep -E "[0-9]+ states, [0-9]+ rules fired" "$log" | tail -n 1 | sed -e "s/^[[:space:]]*//" -e "s/ in [0-9]*s\.$//" || true)
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within $time_limit s"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
  echo "$name: FAIL after $seconds s, exit status $status"
  grep -E 'failed|deadlock|rror' "$log" | grep -v 'No error found' | head -n 5 || true
  grep -E '^Rule ' "$log" || true
  exit 1
fi
echo "$name: PASS in $seconds s, $summary"
