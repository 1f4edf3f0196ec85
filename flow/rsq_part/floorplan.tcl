source flow/rsq_part/setup.tcl
source flow/lib/platform.tcl
source flow/lib/stage.tcl

open_block $build_dir/1_synth.v
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# srams in link order
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  utl::error FLW 20 "expected four link SRAMs, found [llength $srams]"
}
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# core size
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set row_width [expr {4 * $sram_width + 5 * $macro_halo + 2 * $sram_channel}]

# The SRAM row stands on the south and west core edges, so only its inner halos take core area.
set sram_area [expr {($row_width - 2 * $sram_channel) * ($sram_height + $macro_halo)}]
set core_area [expr {$cell_area * $placed_growth / $target_utilization + $sram_area}]

# The SRAM row and the east column set the width and the area sets the height. Die sides are
# multiples of 1.728 um (x) and 0.27 um (y), so that a copy placed on the top's grid, mirrored
# or not, keeps its tracks and rows on the top's.
set die_width [expr {1.728 * ceil(($row_width + $east_column + 2 * $core_margin) / 1.728)}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {0.27 * ceil($core_area / $core_width / 0.27)}]
set die_height [expr {$core_height + 2 * $core_margin}]
utl::info FLW 22 [format "cells %.0f um2, core %.2f x %.2f um, die %.3f x %.2f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# sram row
# Links 0 and 1 face each other across the west channel and links 2 and 3 across the
# east one, with the backs of 1 and 2 abutting. The row stands on a multiple of 0.048 um,
# which puts the SRAM pins on the M4 tracks.
set x $core_margin
set y [expr {0.048 * ceil($core_margin / 0.048)}]
foreach name $srams orientation {MY R0 MY R0} gap [list 0 $sram_channel 0 $sram_channel] {
  set x [expr {$x + ($gap > 0 ? $gap + 2 * $macro_halo : 0)}]
  set x [expr {0.054 * round($x / 0.054)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set x [expr {$x + $sram_width}]
}
set halo [expr {round($macro_halo * $dbu)}]
foreach name $srams {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# north edge, links in order
set names {}
for {set link 0} {$link < 4} {incr link} {
  lappend names "link_sop\[$link\]" "link_valid\[$link\]"
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "link_data\[[expr {64 * $link + $bit}]\]"
  }
}
place_edge_pins north $names 2.0 [expr {$die_width - 2.0}] $link_layer

# east edge
# The clock pin and then the report and loop pins take the south end, so that those of the
# outer copies reach the top region along the south channel: the top's M7 runs north and
# south only, so no top wire crosses a partition from east to west, and a clock pin in the
# middle of the edge was reached round the partition beside it, about 280 um of wire where
# the tree builder had assumed a straight 114 um. Each cell bus bit sits beside its
# feedthrough output, and the reset and scan pins take the middle of the edge.
proc bus_pairs {first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "cell_data\[$bit\]" "thru_out_data\[$bit\]"
  }
  return $names
}
set reports {}
foreach port {head_valid head_version grant_valid grant_link grant_lane epoch force_valid force_version
              link_version link_oldest event_commit event_crc_data event_crc_control event_framing
              event_queue_full event_version_old event_version_window} {
  lappend reports {*}[port_bits $port]
}
set clock_group {}
foreach port {core_rst_n scan_en scan_in scan_out} {
  lappend clock_group {*}[port_bits $port]
}
set names [concat core_clk $reports \
  {cell_valid thru_out_valid cell_lane thru_out_lane cell_parity thru_out_parity} \
  [bus_pairs 0 255] $clock_group [bus_pairs 256 511]]
set centres [place_edge_pins east $names 2.0 [expr {$die_height - 2.0}] $edge_layers]

# west edge, each feedthrough input level with the cell bus pin it meets
foreach name $names centre $centres index [lsearch -all $names *] {
  if {[regsub {^cell_} $name thru_in_ partner]} {
    set layer [lindex $edge_layers [expr {$index % [llength $edge_layers]}]]
    place_edge_pins west [list $partner] [expr {$centre - 0.5}] [expr {$centre + 0.5}] [list $layer]
  }
}
check_pins_placed

# rows, taps and endcaps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/rsq_part/pdn.tcl

check_macros
report_stage 2_floorplan
write_db $build_dir/2_floorplan.odb
