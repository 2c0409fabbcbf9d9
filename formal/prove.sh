#!/usr/bin/env bash
# Run one proof of the surviving mutants

set -u
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: formal/prove.sh PROOF PASS|FAIL" >&2
  exit 2
fi
proof=$1
expect=$2
build=${BUILD_DIR:-build/formal}/$proof
timeout_s=${PROOF_TIMEOUT:-600}

rm -rf "$build"
mkdir -p "$build"

# common reading: free undriven nets, memories as flops, zero start in both copies
read_common() {
  echo "read_slang --top $1 ${names[*]}"
  echo "hierarchy -top $1"
  echo "setundef -undriven -anyseq"
  echo "prep -top $1"
  echo "memory_map"
  echo "opt_clean"
  echo "setundef -zero -init"
}

# pick the miter, the engines and the mutant by proof
mutant=""
multiclock=off
depth=3
case "$proof" in
  rd_align_*)
    top=rd_align_miter
    sources=(rtl/ibecc_pkg.sv rtl/ibecc_rd_align.sv formal/rd_align_miter.sv)
    engines=("abc pdr")
    mutant=$proof
    ;;
  lookup_*)
    top=lookup_miter
    sources=(rtl/ibecc_pkg.sv rtl/ibecc_lookup.sv rtl/ibecc_flush.sv formal/ram_chk_tag_free.sv
             formal/lookup_miter.sv)
    engines=("smtbmc yices" "abc pdr")
    mutant=$proof
    ;;
  decode_check|decode_check_early)
    top=decode_check_top
    sources=(rtl/ibecc_pkg.sv rtl/ibecc_gf_pkg.sv rtl/ibecc_syndrome.sv rtl/ibecc_erasure_fix.sv
             rtl/ibecc_decode_path.sv formal/decode_check_x.sv formal/decode_check_top.sv)
    engines=("smtbmc yices")
    depth=8
    ;;
  return_line|return_line_one_beat)
    top=return_line_miter
    sources=(tests/models/asap7_cells.sv rtl/ibecc_clock_gate.sv rtl/ibecc_return_line.sv formal/return_line_miter.sv)
    engines=("smtbmc yices" "abc pdr")
    multiclock=on
    ;;
  return_buf)
    top=return_buf_miter
    sources=(rtl/ibecc_pkg.sv formal/return_line_free.sv rtl/ibecc_return_buf.sv formal/return_buf_miter.sv)
    engines=("smtbmc yices")
    depth=1
    ;;
  *)
    echo "prove: no proof named $proof" >&2
    exit 2
    ;;
esac

# write the mutant beside the original
if [ -n "$mutant" ]; then
  if ! python3 formal/mutate.py "$mutant" "$build" > "$build/mutate.log" 2>&1; then
    cat "$build/mutate.log"
    echo "prove: $proof FAIL (no mutant source)"
    exit 1
  fi
  sources+=("$(ls "$build"/*_mutant.sv)")
fi

names=()
for file in "${sources[@]}"; do
  names+=("$(basename "$file")")
done

# write the proof job
{
  echo "[options]"
  echo "mode prove"
  echo "multiclock $multiclock"
  echo "depth $depth"
  echo "timeout $timeout_s"
  echo
  echo "[engines]"
  printf '%s\n' "${engines[@]}"
  echo
  echo "[script]"
  case "$proof" in
    decode_check*)
      # Propagate unknown values through the decode path alone, then check the known outputs around it.
      unit_names=("${names[@]:0:6}")
      if [ "$proof" = decode_check_early ]; then
        echo "read_slang --top decode_check_x -G CHECK_DELAY=0 ${unit_names[*]}"
      else
        echo "read_slang --top decode_check_x ${unit_names[*]}"
      fi
      echo "hierarchy -top decode_check_x"
      echo "proc"
      echo "flatten"
      echo "memory_map"
      echo "opt_clean"
      echo "xprop -split-outputs -assume-def-inputs -required"
      echo "opt_clean"
      echo "read_slang --top $top ${names[6]} --extern-modules"
      echo "hierarchy -top $top"
      echo "prep -top $top"
      ;;
    return_line_one_beat)
      echo "read_slang --top $top -G EITHER_BEAT=0 ${names[*]}"
      echo "hierarchy -top $top"
      echo "setundef -undriven -anyseq"
      echo "prep -top $top"
      echo "setundef -zero -init"
      ;;
    return_buf)
      # Drive the line outputs of the second copy from the first, which the miter's assumptions allow, so that the
      # logic behind them is shared.
      echo "read_slang --top $top ${names[*]}"
      echo "hierarchy -top $top"
      for ((line = 0; line < 24; line++)); do
        for port in id merge entry addr parity data syn; do
          echo "connect -set u_b.lines[$line].u_line.$port u_a.lines[$line].u_line.$port"
        done
      done
      echo "setundef -undriven -anyseq"
      echo "prep -top $top"
      echo "memory_map"
      echo "opt_clean"
      echo "setundef -zero -init"
      echo "opt_merge -share_all"
      ;;
    *)
      read_common "$top"
      ;;
  esac
  echo
  echo "[files]"
  for file in "${sources[@]}"; do
    realpath "$file"
  done
} > "$build/proof.sby"

# run it; only a proof passes, and only a counterexample fails as expected
echo "prove: $proof, expecting $expect, engines: ${engines[*]}"
start=$(date +%s)
sby -f -d "$build/proof" "$build/proof.sby" > "$build/proof.log" 2>&1
seconds=$(( $(date +%s) - start ))
status=$(awk '{print $1}' "$build/proof/status" 2>/dev/null)
status=${status:-ERROR}
grep -E "summary: +failed assertion|successful proof|engine_[0-9] .* returned" "$build/proof.log" | sed 's/^.*summary: */prove:   /'
if [ "$status" = "$expect" ]; then
  echo "prove: $proof $status as expected, in $seconds s"
  exit 0
fi
echo "prove: $proof $status, expected $expect, in $seconds s (see $build/proof.log)"
exit 1
