# Probe of runs/closure_7.rst, run after eco_clock_nets.tcl in the same way: the hold of the
# registers that it listed (probe/regs.txt), on the routed and extracted 7_eco (routed.txt).
source flow/rsq_part/setup.tcl
set corners {ss ff}
source flow/lib/platform.tcl
source flow/lib/stage.tcl
set ::clock_tree_built 1
open_block $build_dir/7_eco.odb
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
foreach corner $corners { read_spef -corner $corner $build_dir/7_eco_$corner.spef }
reread_constraints
proc data_pins {cell} {
  set out {}
  foreach p [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $p lib_pin_name] in {D SI}} { lappend out $p }
  }
  return $out
}
set f [open probe/regs.txt]; set names [split [string trim [read $f]] \n]; close $f
set out [open probe/routed.txt w]
foreach c [get_cells *] {
  set name [get_full_name $c]
  if {$name ni $names} continue
  foreach corner {ss ff} {
    set e [find_timing_paths -to [data_pins $c] -path_delay min -corner $corner]
    set s [expr {[llength $e] ? [get_property [lindex $e 0] slack] : "none"}]
    set clk [get_property [get_pins -of_objects $c -filter "lib_pin_name==CLK"] arrival_max_rise]
    puts -nonewline $out [format "%s %s %s " $corner $s $clk]
  }
  puts $out $name
}
close $out
