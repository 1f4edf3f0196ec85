source flow/rsq/setup.tcl
source flow/lib/platform.tcl
source flow/lib/stage.tcl

open_block $build_dir/1_synth.v
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
set partitions [instances_of rsq_part]
set tables [instances_of fakeram_256x64]
if {[llength $partitions] != 4 || [llength $tables] != 8} {
  utl::error FLW 30 "expected 4 partitions and 8 table SRAMs, found [llength $partitions] and [llength $tables]"
}
set part_master [[ord::get_db] findMaster rsq_part]
set part_width [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]
set table_master [[ord::get_db] findMaster fakeram_256x64]
set table_width [expr {double([$table_master getWidth]) / $dbu}]
set table_height [expr {double([$table_master getHeight]) / $dbu}]

# outline
# Four partitions in one row at full height, with the top region between P1 and P2.
set die_width [expr {1.728 * ceil((4 * $part_width + 4 * $channel + $region_width) / 1.728)}]
set die_height [expr {$part_height + 2 * $channel}]
utl::info FLW 31 [format "die %.3f x %.2f um, %.2f:1" $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# partitions
# A mirrored copy stands 0.024 um off the 0.048 um grid, so that its M5 link pins land on
# the top's M5 tracks.
set east_start [expr {$die_width - 2 * $channel - 2 * $part_width}]
set part_x [list $channel [expr {2 * $channel + $part_width}] $east_start [expr {$east_start + $part_width + $channel}]]
foreach name $partitions x $part_x orientation {R0 R0 MY MY} {
  set x [expr {0.048 * floor($x / 0.048 + 1e-6) + ($orientation eq "MY" ? 0.024 : 0)}]
  place_macro -macro_name $name -location [list $x $channel] -orientation $orientation -exact
}
set region_x0 [expr {double([[[$block findInst [lindex $partitions 1]] getBBox] xMax]) / $dbu}]
set region_x1 [expr {double([[[$block findInst [lindex $partitions 2]] getBBox] xMin]) / $dbu}]

# group tables
# The eight banks stand in four columns of two across the middle of the region, copy 0 in
# the west pair and copy 1 in the east pair. Each pair faces across a pin channel, as the
# link SRAMs do in the partition, and the backs of the two pairs abut. Columns over the full
# height would leave only M6 for the crossbar bits that change side, and banks on the south
# edge would close the south channel, which carries the report and loop signals of P0 and
# P3, so bands above and below the banks are kept free of macros.
set column_pitch [list 0 [expr {$table_width + $sram_channel + 2 * $macro_halo}] $table_width \
  [expr {$table_width + $sram_channel + 2 * $macro_halo}]]
set table_row [expr {4 * $table_width + 2 * ($sram_channel + 2 * $macro_halo)}]
set x [expr {0.054 * round(($region_x0 + $region_x1 - $table_row) / 2 / 0.054)}]
set column_x {}
foreach step $column_pitch {
  set x [expr {0.054 * ceil(($x + $step) / 0.054 - 1e-6)}]
  lappend column_x $x
}
# The banks of a column stand one halo pair apart: abutted, the router left M4 spacing
# violations between the lowest pin of the upper bank (rd_out[0], 0.048 um above its edge)
# and the bank below.
set table_gap [expr {0.048 * ceil(2 * $macro_halo / 0.048)}]
set table_y [expr {0.048 * round(($die_height - 2 * $table_height - $table_gap) / 2 / 0.048)}]
foreach name $tables index [lsearch -all $tables *] {
  set column [expr {2 * ($index / 4) + ($index % 4) / 2}]
  set y [expr {$table_y + ($index % 2) * ($table_height + $table_gap)}]
  place_macro -macro_name $name -location [list [lindex $column_x $column] $y] \
    -orientation [lindex {MY R0 MY R0} $column] -exact
}

set halo [expr {round($macro_halo * $dbu)}]
foreach name [concat $partitions $tables] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# north edge
# Link pins stand over the partition pins they feed, and the lanes over the top region.
set link_groups {{0 3} {4 7} {8 11} {12 15}}
foreach name $partitions group $link_groups {
  set box [[$block findInst $name] getBBox]
  set names {}
  for {set link [lindex $group 0]} {$link <= [lindex $group 1]} {incr link} {
    lappend names "link_sop\[$link\]" "link_valid\[$link\]"
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend names "link_data\[[expr {64 * $link + $bit}]\]"
    }
  }
  place_edge_pins north $names [expr {double([$box xMin]) / $dbu + 2.0}] [expr {double([$box xMax]) / $dbu - 2.0}] $link_layer
}
set names {}
foreach lane {0 1} {
  lappend names "out_valid\[$lane\]"
  for {set bit 0} {$bit < 512} {incr bit} {
    lappend names "out_cell\[[expr {512 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "out_bitmap\[[expr {64 * $lane + $bit}]\]"
  }
}
lappend names {*}[port_bits out_credit] out_credit_ready
place_edge_pins north $names [expr {$region_x0 + 2.0}] [expr {$region_x1 - 2.0}] $edge_layers

# south edge, clocks and resets in the middle
set names [concat [port_bits scan_in] [port_bits scan_out] scan_en \
  core_clk axi_clk core_rst_n axi_rst_n]
foreach bterm [$block getBTerms] {
  if {[string match s_axi_* [$bterm getName]]} {
    lappend axi_names [$bterm getName]
  }
}
lappend names {*}[lsort -dictionary $axi_names]
place_edge_pins south $names [expr {$region_x0 + 2.0}] [expr {$region_x1 - 2.0}] $edge_layers
check_pins_placed

# rows, taps and endcaps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/rsq/pdn.tcl

check_macros
report_stage 2_floorplan
write_db $build_dir/2_floorplan.odb
