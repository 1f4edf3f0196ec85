# Probe (trial top-reset-south): keeps the reset registers of u_part0 and u_part3 at the
# south end of the channel by their partition's reset pin, where the clock trunk passes,
# instead of halfway up the channel. Sourced by a copy of flow/lib/place.tcl after the scan
# flops are swapped and before global placement; not part of the flow.
proc reset_register_region {name inst_name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "no instance $inst_name"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  $group addInst $inst
  utl::info FLW 902 "$inst_name kept in $x0 $y0 $x1 $y1"
}
# channels between u_part0 and u_part1 (112.32 to 120.96 um) and between u_part2 and
# u_part3 (444.12 to 452.76 um), above the partitions' lower edge at 8.64 um
reset_register_region reset_part0 {partition_reset_n\[0\]_reg} 112.86 8.64 120.42 20.0
reset_register_region reset_part3 {partition_reset_n\[3\]_reg} 444.66 8.64 452.22 20.0
