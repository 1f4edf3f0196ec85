# Probe of runs/closure_7.rst, run on a copy of the clean-7 build from the checkout's root, with a
# folder probe/ there: BLOCK=rsq_part THREADS=4 openroad -no_init -no_splash -threads 4 -exit <this file>
# It makes the ECO stage's clock edits on 6_final and writes the hold of the registers on the
# changed clock nets with the edited nets ideal (ideal.txt), with the SPEF read again after a
# placement estimate (estimated_spef.txt) and with every net estimated (estimated_all.txt).
source flow/rsq_part/setup.tcl
set corners {ss ff}
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/hold.tcl
source flow/lib/clock.tcl
set ::clock_tree_built 1
open_block $build_dir/6_final.odb
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer
foreach corner $corners { read_spef -corner $corner $build_dir/6_final_$corner.spef }
reread_constraints
remove_fillers
global_route -start_incremental
buffer_far_clock_sinks 45.0 12.0 BUFx8_ASAP7_75t_L
# runs/closure_7.rst's figures came from the edit of its commit (early_port_registers, which fed
# each late register's buffer from the register's own clock path); the stage's edit is now
# port_register_clocks, which feeds it from a tap of its tree near the register.
port_register_clocks 45.0 25.0 12.0 ss
# registers on the new clock nets and on the nets that lost sinks
proc data_pins {cell} {
  set out {}
  foreach p [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $p lib_pin_name] in {D SI}} { lappend out $p }
  }
  return $out
}
set regs {}
foreach inst [get_cells {eco_clock_buffer_* eco_port_clock_*}] {
  foreach side {Y A} {
    foreach p [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "lib_pin_name==$side"]] -filter "direction==input"] {
      set c [get_cells -of_objects $p]
      if {[llength [data_pins $c]]} { dict set regs [get_full_name $c] $c }
    }
  }
}
set f [open probe/regs.txt w]; puts $f [join [dict keys $regs] \n]; close $f
proc probe_report {tag regs} {
  set f [open probe/$tag.txt w]
  dict for {name c} $regs {
    foreach corner {ss ff} {
      set e [find_timing_paths -to [data_pins $c] -path_delay min -corner $corner]
      set s [expr {[llength $e] ? [get_property [lindex $e 0] slack] : "none"}]
      set clk [get_property [get_pins -of_objects $c -filter "lib_pin_name==CLK"] arrival_max_rise]
      puts -nonewline $f [format "%s %s %s " $corner $s $clk]
    }
    puts $f $name
  }
  close $f
}
probe_report ideal $regs
estimate_parasitics -placement -spef_file probe/est.spef
foreach corner $corners { read_spef -corner $corner $build_dir/6_final_$corner.spef }
probe_report estimated_spef $regs
estimate_parasitics -placement
probe_report estimated_all $regs
