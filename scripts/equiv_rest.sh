#!/usr/bin/env bash
# Points left undecided by the sign-off's equivalence check, proved with more effort

set -u
cd "$(dirname "$0")/.."

# usage: scripts/equiv_rest.sh EQUIV_FOLDER [CONFLICTS]
# The folder is the equiv check's output, with abc.rest.aig, the miter of the points it left undecided.
folder=$1
conflicts=${2:-2000000}
miter=$folder/abc.rest.aig
work=${EQUIV_REST_BUILD:-build/equiv-rest}

fail() {
  echo "equiv_rest: FAIL, $*"
  exit 1
}

[ -s "$miter" ] || fail "$miter is missing or empty"
rm -rf "$work"
mkdir -p "$work"

# Count the points that the miter leaves open: outputs that are not the constant 0
read -r format variables inputs latches outputs ands < <(head -n 1 "$miter")
[ "$format" = aig ] || fail "cannot parse the header of $miter"
open=$(sed -n "$((2 + latches)),$((1 + latches + outputs))p" "$miter" | tr -d '\r' | grep -cvx 0)
echo "equiv_rest: $miter, $outputs points, $open of them open, $ands gates"

# Sweep the miter with a conflict limit of CONFLICTS and write what is left
if ! timeout 1200 yosys-abc -c "&r $miter; &ps; &fraig -x -C $conflicts; &ps; &w $work/left.aig" > "$work/abc.log" 2>&1; then
  fail "ABC did not finish, see $work/abc.log"
fi
[ -s "$work/left.aig" ] || fail "ABC wrote no result, see $work/abc.log"

# Every output of the miter must be the constant 0: a 1 is a proved difference, anything else is undecided.
# Binary AIGER keeps the latch and output literals as text lines after the header.
read -r format variables inputs latches outputs ands < <(head -n 1 "$work/left.aig")
[ "$format" = aig ] || fail "cannot parse the header of $work/left.aig"
literals=$(sed -n "$((2 + latches)),$((1 + latches + outputs))p" "$work/left.aig" | tr -d '\r')
zero=$(echo "$literals" | grep -cx 0)
one=$(echo "$literals" | grep -cx 1)
echo "equiv_rest: $outputs points, $zero proved equal, $one proved different, $ands gates left"
if [ "$outputs" -eq 0 ] || [ "$zero" -ne "$outputs" ]; then
  fail "$((outputs - zero)) of $outputs points not proved equal"
fi
echo "equiv_rest: PASS, every point proved equal with $conflicts conflicts"
