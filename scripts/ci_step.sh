#!/bin/sh
# Run one project check, honouring its pending row
#
# usage: scripts/ci_step.sh KEY COMMAND...
# A failing check passes the step only while signoff/pending lists KEY (a key without a colon).
set -u
key=$1
shift
echo "ci: $key: $*"
start=$(date +%s)
"$@"
status=$?
seconds=$(( $(date +%s) - start ))
listed=0
if [ -f signoff/pending ] && grep -q "^$key[[:space:]]" signoff/pending; then
  listed=1
fi

# Judge the result against the pending list
if [ $status -eq 0 ]; then
  if [ $listed -eq 1 ]; then
    echo "ci: $key: PASS in ${seconds} s, but signoff/pending still lists it; remove the row"
    exit 1
  fi
  echo "ci: $key: PASS in ${seconds} s"
  exit 0
fi
if [ $listed -eq 1 ]; then
  echo "ci: $key: MISS (exit $status) in ${seconds} s, listed in signoff/pending: $(grep "^$key[[:space:]]" signoff/pending | sed 's/^[^[:space:]]*[[:space:]]*//')"
  exit 0
fi
echo "ci: $key: FAIL (exit $status) in ${seconds} s"
exit 1
