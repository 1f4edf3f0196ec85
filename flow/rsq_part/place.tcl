source flow/rsq_part/setup.tcl
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/place.tcl
