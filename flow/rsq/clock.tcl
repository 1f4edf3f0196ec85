source flow/rsq/setup.tcl
set corners {ss ff}
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl

open_block $build_dir/3_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer $clock_rc_layer

# core_clk and axi_clk trees
# The partitions stay on the tree as macro sinks. The tree builder reads each one's
# insertion delay from its Liberty view and drives its clock pin that much earlier.
build_clock_tree fakeram_256x64
buffer_sram_clocks fakeram_256x64

# scan chains in clock tree order
# They are stitched before any parasitics are estimated, because the resizer then removes
# the buffers of the old links.
source flow/scan/stitch.tcl
source flow/scan/restitch.tcl
restitch_scan_chains $scan_chains $build_dir/scan_chains.txt

# core_clk register tree
# The top's registers are balanced against the mean arrival at the partitions' registers,
# which is the arrival at each partition's clock pin plus the insertion that the routed
# partition's own view gives from that pin.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set stream [open build/rsq_part/rsq_part_ss.insertion]
set partition_insertion [string trim [read $stream]]
close $stream
set target [partition_arrival_mean rsq_part core_clk $partition_insertion]
balance_clock_groups core_clk $target

# axi_clk insertion delay
# The register file's tree is shallower than the core registers' tree, which is built to
# meet the partitions, and the crossings between them would need hold buffers on every
# bit. Buffers go in at the axi_clk root until its mean arrival is within half a buffer
# of core_clk's.
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set count 0
while {[mean_clock_arrival core_clk ss] - [mean_clock_arrival axi_clk ss] >= 15.0} {
  if {$count == 40} {
    utl::error FLW 45 "axi_clk is still early after $count buffers at its root"
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net axi_clk -buffer_name axi_clk_delay_$count -net_name axi_clk_delay
  estimate_parasitics -placement
  incr count
}
utl::info FLW 44 [format "%d buffers at the axi_clk root, mean arrival at ss: core_clk %.1f ps, axi_clk %.1f ps" \
  $count [mean_clock_arrival core_clk ss] [mean_clock_arrival axi_clk ss]]

set clock_sink_reach 30.0
set hold_margin 10.0
set scan_hop_margin 30.0
source flow/lib/post_cts.tcl
