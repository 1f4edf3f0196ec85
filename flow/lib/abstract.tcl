set block_name $::env(BLOCK)
set stage $::env(STAGE)
source flow/$block_name/setup.tcl
set corners [list $::env(CORNER)]
source flow/lib/platform.tcl
source flow/lib/stage.tcl

# The SDC leaves out its driving cells for a timing view, which would otherwise count the
# clock driver into every arc.
set ::timing_view 1
open_block $build_dir/$stage.odb

# asap7 has one set of rc rules, so the typical view reads the slow corner's extraction
set spef $build_dir/${stage}_$::env(CORNER).spef
if {$::env(CORNER) eq "tt"} {
  set spef $build_dir/${stage}_ss.spef
}
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {[regexp {^[4-7]_} $stage]} {
  set_propagated_clock [all_clocks]
}

# The mean insertion from the clock pin to the registers is what the top's register tree is
# balanced against (flow/rsq/clock.tcl). Before the tree it is 0.
source flow/scan/stitch.tcl
source flow/lib/clock.tcl
set stream [open $build_dir/${block_name}_$::env(CORNER).insertion w]
puts $stream [format "%.1f" [register_arrival_mean core_clk]]
close $stream

# write_timing_model counts the clock source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${block_name}_$::env(CORNER) $build_dir/${block_name}_$::env(CORNER).lib
if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$block_name.lef
}
