#!/usr/bin/env bash
# Protocol model run

set -euo pipefail

name=$1
deadlock_mode=$2
build_dir=$3
broken_rule=${4:-}
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}

source_file=model/$name.m
run=$name
if [ -n "$broken_rule" ]; then
  run=$name-no-$broken_rule
fi
verifier_source=$build_dir/$run.c
verifier=$build_dir/$run
log=$build_dir/$run.log

# Check the tools
if ! command -v rumur > /dev/null; then
  echo "$run: FAIL, rumur not found (Debian package rumur)"
  exit 1
fi

mkdir -p "$(readlink -m "$build_dir")"

# Break one rule in a copy of the model
if [ -n "$broken_rule" ]; then
  if [ "$(grep -c "^  $broken_rule: true;$" "$source_file")" -ne 1 ]; then
    echo "$run: FAIL, $source_file has no rule constant $broken_rule"
    exit 1
  fi
  sed -e "s/^  $broken_rule: true;$/  $broken_rule: false;/" "$source_file" > "$build_dir/$run.m"
  source_file=$build_dir/$run.m
fi

# Generate and compile the verifier
echo "$run: generating the verifier ($deadlock_mode deadlock detection, $threads threads)"
rumur --deadlock-detection "$deadlock_mode" --threads "$threads" \
  --output "$verifier_source" "$source_file"

echo "$run: compiling"
cc -O2 -mcx16 -o "$verifier" "$verifier_source" -lpthread

# Run it under the time limit
echo "$run: checking, limit $time_limit s, log in $log"
start=$(date +%s)
status=0
timeout "$time_limit" "$verifier" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E "[0-9]+ states, [0-9]+ rules fired" "$log" | tail -n 1 | sed -e "s/^[[:space:]]*//" -e "s/ in [0-9]*s\.$//" || true)
if [ "$status" -eq 124 ]; then
  echo "$run: FAIL, no result within $time_limit s"
  exit 1
fi

# A broken variant must end with an error trace
if [ -n "$broken_rule" ]; then
  if grep -q 'error trace for the error' "$log"; then
    echo "$run: failed as it must after $seconds s, $summary"
    grep -A 2 'error trace for the error' "$log" | grep -v -e 'error trace' -e '^[[:space:]]*$' | head -n 1
    exit 0
  fi
  echo "$run: FAIL, the broken variant found no error (exit status $status)"
  exit 1
fi

# Report the result
if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
  echo "$run: FAIL after $seconds s, exit status $status"
  grep -E 'failed|deadlock|rror' "$log" | grep -v 'No error found' | head -n 5 || true
  grep -E '^Rule ' "$log" || true
  exit 1
fi
echo "$run: PASS in $seconds s, $summary"
