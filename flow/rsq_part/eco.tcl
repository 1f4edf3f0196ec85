source flow/rsq_part/setup.tcl
set corners {ss ff}
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/hold.tcl
source flow/lib/clock.tcl

# A buffer among a leaf's far sinks moved their clock by 30 to 40 ps after hold was mended,
# and hold at FF fell to -25.8 ps, so the partition's stage leaves its clock leaves alone.
set eco_clock_sinks 0
set eco_port_registers 1
set eco_hold_margin 12.0
source flow/lib/eco_stage.tcl
