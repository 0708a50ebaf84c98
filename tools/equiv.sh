#!/usr/bin/env bash
# Proves a netlist equal to the RTL: tools/equiv.sh NETLIST [scan]
# With "scan" the netlist has stitched chains: scan_en and test_mode are held
# at 0 and scan_out is taken off both designs. BUILD names the build folder
# whose synthesis gives the reference and hints, and DESIGN the design
# description whose RTL the scan reference is made from.
set -euo pipefail

netlist=$1
scan=${2:-}
build=${BUILD:-build}
design=${DESIGN:-design.json}
synth=$build/synth
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real build folder with its inputs copied one level down,
# in a folder of its own for each netlist so that proofs can run side by side.
work=$(realpath -m "$build/equiv_$(basename "$netlist" .v)${scan:+_$scan}")
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$synth/stages" "$work/in/stages"

if [ -z "$scan" ]; then
  cp "$synth/reference.v" "$synth/reference.v.boxes" "$work/in/"
  cp "$netlist" "$work/in/netlist.v"
  constants=""
else
  mapfile -t rtl < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
  gatesyn ref --top isolation_engine --lib "$cell_lib" --lib "$sram_lib" --remove-port scan_out \
    -o "$work/in/reference.v" "${rtl[@]}"
  # The netlist keeps the chain's last flops, which then drive nothing outside.
  python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*\\?scan_out\b(\s*\[\d+:\d+\])?", "", head)
head = re.sub(r"\(\s*\\?scan_out\b(\s*\[\d+:\d+\])?\s*,", "(", head)
body = re.sub(r"^(\s*)output(\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?scan_out\b)", r"\1wire\2", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
PY
  constants="constants: {scan_en: 0, test_mode: 0}"
fi

# With two clocks the checker needs control_rule off, which leaves glitches
# on clocks and resets unchecked.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'isolation_engine'
verilog_design2_top: 'isolation_engine'
liberty_files: ['$cell_lib', '$sram_lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
hints: ['in/stages']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
$constants
JOB

cd "$work"
eqcheck --config job.yaml
