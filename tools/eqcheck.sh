#!/bin/sh
# Equivalence of the placed netlist against the RTL
set -eu
netlist=$1
stages=$2
work=$3
shift 3
platform=$FLOW_HOME/platforms/asap7/lib/NLDM

# Gather the libraries: every threshold at the slow corner, memories last
libs=""
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    libs="$libs $(ls $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)"
  done
  libs="$libs $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
for memory in fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64; do
  libs="$libs $platform/$memory.lib"
done

# Work in the real folder, with the inputs one folder below, since eqcheck refuses links and inputs beside it
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# Write the reference without the scan outputs, which the stitched netlist drives
lib_args=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
done
echo "eqcheck: writing the reference"
gatesyn ref --top ibecc --threads 8 $lib_args --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@"

# Take the scan outputs off a copy of the netlist too
echo "eqcheck: copying $netlist without scan_out"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
ports = [p.strip() for p in head.split("(", 1)[1].split(",")]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(p for p in ports if p != "scan_out")
rest = re.sub(r"\boutput (\[15:0\] )?scan_out;", r"wire \1scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ");" + rest)
PY

# Let any value stand for an x of the reference where the findings name one, such as a read past an array's end
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "eqcheck: the reference holds x, so golden_x is dont_care"
fi

# Take the stages of synthesis as hints
cp -r "$stages" "$work/in/stages"

# Write the job: all clocks, both resets, scan held off, glitch rules off for the several clocks
quoted=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ibecc'
verilog_design2_top: 'ibecc'
liberty_files: [$quoted]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'cfg_clk', 'rclk_a', 'rclk_b']
control_rule: off
reset: {rst_n: 0, cfg_rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: ${EQCHECK_BUDGET:-3600}
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "eqcheck: proving"
cd "$work"
eqcheck --config job.yaml
