# Synthesis of the isolation engine: gatesyn tools/synth.tcl RTL_FILES..

set top isolation_engine
set build [expr {[info exists env(BUILD)] ? $env(BUILD) : "build"}]
set out $build/synth
file mkdir $out/reports

if {[info exists env(SYNTH_THREADS)]} {
  set_thread_count $env(SYNTH_THREADS)
}

# Slow corner, SRAM last
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# Process wires in place of the library's wire load model
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Cells kept from the netlist
# Scan flops come in by swap after the floorplan, and delay cells are left
# to hold repair.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate*}

# Sources, package first
read_slang -top $top {*}$argv

# Registers keep their names and polarity, so that equivalence pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top
read_sdc -read_dir /opt/signoff constraints/flow.sdc

# Inner stages guide the equivalence checker
file delete -force $out/stages
synthesize -stages $out/stages

# Reports and results
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_cell_usage > $out/reports/cells.txt
report_checks -path_count 20 > $out/reports/checks.txt

write_netlist $out/$top.v
write_reference -findings $out/reference.findings $out/reference.v
file copy -force constraints/flow.sdc $out/$top.sdc
