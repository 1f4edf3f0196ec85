open_block $build_dir/2_floorplan.odb
check_constraints
apply_flow_margins

# The placement session leaves scan_en free, because repair skips a constant net and the
# enable reaches every scan flop. The modes fix it again at sign-off.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flops
source flow/scan/replace.tcl
replace_scan_flops $scan_async_ports $scan_excluded
global_connect

# tie cells, one per load
foreach tie {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  repair_tie_fanout -separation 1.0 [get_lib_pins */$tie]
}

# registers kept beside a partition's pin
# Each register of register_regions stands in an exclusive region outside one edge of a
# partition, width by height um, centred on the height of that partition's pin.
if {[info exists register_regions]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_gap [expr {round(0.54 * $dbu)}]
  set index 0
  foreach {register partition pin side width height} $register_regions {
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
      utl::error FLW 90 "register region: no instance $register"
    }
    set box [[$block findInst $partition] getBBox]
    lassign [[[$block findInst $partition] findITerm $pin] getAvgXY] found pin_x pin_y
    if {!$found} {
      utl::error FLW 90 "register region: no shape for $partition/$pin"
    }
    set row [[lindex [$block getRows] 0] getSite]
    set row_height [$row getHeight]
    set y0 [expr {$row_height * round(($pin_y - $height * $dbu / 2.0) / $row_height)}]
    set y1 [expr {$y0 + $row_height * round($height * $dbu / $row_height)}]
    if {$side eq "east"} {
      set x0 [expr {[$box xMax] + $site_gap}]
      set x1 [expr {$x0 + round($width * $dbu)}]
    } elseif {$side eq "west"} {
      set x1 [expr {[$box xMin] - $site_gap}]
      set x0 [expr {$x1 - round($width * $dbu)}]
    } else {
      utl::error FLW 90 "register region: side $side is neither east nor west"
    }
    set region [odb::dbRegion_create $block register_region_$index]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region register_region_$index]
    $group addInst $inst
    utl::info FLW 91 "$register kept in [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]"
    incr index
  }
}

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# scan chains, stitched by location
source flow/scan/stitch.tcl
stitch_scan_chains $scan_chains $build_dir/scan_chains.txt

# Every port gets a buffer at its pin, so that no port drives or loads a long wire. The
# buffers come after stitching, because the scan ports are tied off until then.
buffer_ports

# repair
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

estimate_parasitics -placement
report_stage 3_place
write_db $build_dir/3_place.odb

# congestion estimate, not kept in the database
# The clock nets are left out, because the tree replaces them. Routed whole, the top's
# core_clk net of 3,166 pins stopped the router on an edge count past its limit (GRT-0229).
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -skip_large_fanout_nets 1000 -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $build_dir/reports/3_place_congestion.rpt
