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
set_wire_rc -clock -layer M5

build_clock_tree fakeram_256x128

set hold_margin 10.0
source flow/lib/post_cts.tcl
