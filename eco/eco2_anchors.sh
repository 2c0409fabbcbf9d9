#!/usr/bin/env bash
# Nets of the start netlist that the ECO joins, found by their function

set -u
netlist=$1
out=$2
mkdir -p "$out"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# Cell functions from the slow corner libraries
libraries=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | head -n 1)
    [ -n "$library" ] || { echo "eco2_anchors: FAIL no $group $vt library"; exit 1; }
    libraries+=("$library")
  done
done

# One search for each role, side by side
pids=()
while IFS=$'\t' read -r role polarity target sources; do
  [ "$role" = role ] && continue
  arguments=()
  for source in $sources; do
    arguments+=(--source "$source")
  done
  echo "eco2_anchors: $role"
  python3 eco/find_nets.py "$netlist" --liberty "${libraries[@]}" "${arguments[@]}" --target "$target" --loads \
    > "$out/$role.txt" 2>&1 &
  pids+=("$!:$role")
done < eco/eco2_anchors.tsv

status=0
for entry in "${pids[@]}"; do
  if ! wait "${entry%%:*}"; then
    echo "eco2_anchors: FAIL no net for ${entry#*:}, see $out/${entry#*:}.txt"
    status=1
  else
    echo "eco2_anchors: ${entry#*:}: $(grep -c '^find_nets: \(equal\|inverse\)' "$out/${entry#*:}.txt") nets"
  fi
done
exit $status
