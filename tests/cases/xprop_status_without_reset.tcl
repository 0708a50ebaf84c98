#!/usr/bin/env tclsh
# Bad input for the four-state check: a copy of the RTL whose ring status
# register, which drives ring_out, has lost its reset.
# Usage: xprop_status_without_reset.tcl RTL_DIR OUT_DIR

lassign $argv rtl_dir out_dir
file mkdir $out_dir
foreach source [glob -directory $rtl_dir *.sv] {
  file copy -force $source $out_dir
}

set path [file join $out_dir register_ring.sv]
set file [open $path]
set text [read $file]
close $file

set reset {  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else if (count_status) begin}
set plain {  always_ff @(posedge ring_clk) begin
    if (count_status) begin}
if {[string first $reset $text] < 0} {
  puts stderr "the status register of $rtl_dir/register_ring.sv no longer has the expected form"
  exit 1
}
set file [open $path w]
puts -nonewline $file [string map [list $reset $plain] $text]
close $file
puts "wrote $out_dir with the status register unreset"
