source flow/rsq_part/setup.tcl
set corners {ss ff}
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl

open_block $build_dir/3_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]

# The platform estimates clock wires at 51 ohm/um, and the tree is routed on M5 with 19.
set_wire_rc -clock -layer $clock_rc_layer

build_clock_tree fakeram_256x128 $clock_buffer_reach

# The head report leaves the partition 100 ps after the mean clock arrival (doc/plan.rst,
# Partition port budgets). Its registers sit on the slowest branch of the ungated tree, about
# 30 ps late, so they get their own buffer from three levels above their leaves.
port_clock_buffer {head_valid* head_version*} 3

# The scan chains are stitched again in the order of the tree, so that most hops stay on one
# leaf buffer; hops between leaves get a hold margin that covers what routing moves them.
source flow/scan/stitch.tcl
source flow/scan/restitch.tcl
restitch_scan_chains $scan_chains $build_dir/scan_chains.txt

set clock_sink_reach 30.0
set hold_margin 10.0
set scan_hop_margin 30.0
source flow/lib/post_cts.tcl
