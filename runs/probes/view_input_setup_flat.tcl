# Probe of runs/closure_7.rst: for the partition input pins that view_input_setup_views.tcl
# found worst, the setup slack at SS of the worst flat path through each pin, with the flat
# netlist, parasitics and SDC of check/flat_timing.tcl. Run from the checkout's root after
# make check-flat-timing, with that check's environment and
#   PINS=<views output> COUNT=<pins> OUT=<file> sta -no_init -no_splash -threads 3 -exit <this file>
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rsq
foreach instance {u_part0 u_part1 u_part2 u_part3} {
  read_spef -path $instance $::env(PART_SPEF)
}
read_spef $::env(TOP_SPEF)
read_spef $::env(STITCH_SPEF)
read_sdc flow/rsq/func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set stream [open $::env(PINS)]
# the clock pins' slack property counts paths on which the clock is data, and is left out
set rows {}
foreach line [split [string trim [read $stream]] \n] {
  if {![string match */core_clk $line]} {
    lappend rows [split $line " "]
  }
}
set rows [lsort -real -index 0 $rows]
close $stream
set out [open $::env(OUT) w]
foreach row [lrange $rows 0 [expr {$::env(COUNT) - 1}]] {
  lassign $row view_slack name
  set ends [find_timing_paths -through [get_pins $name] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts $out [format "%8.2f %8s %8s %s" $view_slack none none $name]
    continue
  }
  set end [lindex $ends 0]
  set flat [expr {[$end slack] * 1e12}]
  puts $out [format "%8.2f %8.2f %8.2f %s %s" $view_slack $flat [expr {$view_slack - $flat}] $name [get_full_name [get_property $end endpoint]]]
}
close $out
