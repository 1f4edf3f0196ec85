# Probe: the clock arrival of the four partition reset registers at SS on a database of the
# top's clock tree or later stages, with placement parasitics and propagated clocks. Run from
# the project's root as DB=build/rsq/4_cts.odb BLOCK=rsq THREADS=2 openroad -exit FILE;
# not part of the flow.
source flow/rsq/setup.tcl
set corners {ss ff}
source flow/lib/platform.tcl
source flow/lib/stage.tcl
open_block $::env(DB)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match "partition_reset_n*_reg" [$inst getName]]} {
    puts "REG [$inst getName] at [$inst getLocation]"
  }
}
foreach i {0 1 2 3} {
  report_checks -to [get_pins "partition_reset_n\\\[$i\\\]_reg/D"] -corner ss -path_delay max -format full_clock_expanded
}
