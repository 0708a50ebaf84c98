# Synthesis of a gate patch for a routed layout:
# gatesyn tools/synth_patch.tcl SOURCE SDC NETLIST
# The patch is a module of its own whose ports the layout's ECO stage ties to
# existing nets, so it gets no port buffers.

lassign $argv source sdc netlist
set top [file rootname [file tail $source]]

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# Delay cells are left to hold repair, as in the block's synthesis
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate*}
set_port_buffer -none

read_slang -top $top $source
link_design $top
read_sdc $sdc
synthesize -effort high

report_checks -path_count 4 > [file rootname $netlist].timing.txt
report_cell_usage > [file rootname $netlist].cells.txt
write_netlist $netlist
