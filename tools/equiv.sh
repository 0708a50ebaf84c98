#!/usr/bin/env bash
# Proves a netlist equal to the RTL reference that synthesis wrote: tools/equiv.sh NETLIST
set -euo pipefail

netlist=$1
build=${BUILD:-build}
synth=$build/synth

# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real build folder with its inputs copied one level down.
work=$(realpath -m "$build/equiv")
rm -rf "$work"
mkdir -p "$work/in"
cp "$synth/reference.v" "$synth/reference.v.boxes" "$work/in/"
cp "$netlist" "$work/in/netlist.v"
cp -r "$synth/stages" "$work/in/stages"

# With two clocks the checker needs control_rule off, which leaves glitches
# on clocks and resets unchecked.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'isolation_engine'
verilog_design2_top: 'isolation_engine'
liberty_files: ['$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib']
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
JOB

cd "$work"
eqcheck --config job.yaml
