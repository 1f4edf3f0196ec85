# The ECO stage runs as three rounds, each a session of its own (ECO_ROUND). The clock round
# changes the clock tree on the extracted wires of 6_final, routes the changed nets and
# extracts them (7_eco_clock). The data round then mends slew, hold and setup on the
# extracted wires of that database (7_eco_data), and the final round does the same on the
# extracted wires of the data round (7_eco). A net that an edit changes has no extracted
# wires until it is routed, and counts as ideal: with both kinds of edit in one session, a
# scan hop whose capture register had moved to a new clock buffer showed 13.8 ps of hold
# at FF, above the 12 ps margin, and kept 0.6 ps once the buffer's nets were routed (clean-7).
# The final round mends what the data round's route brought: on the partition of build b12
# the data round's fall-back route, a whole new route, left 32 pins over the slew limit of
# 200 ps at SS, up to 369 ps (runs/closure_11.rst). With nothing to mend it changes no net.
set eco_round $::env(ECO_ROUND)
if {![info exists eco_clock_slew_in_clock_round]} {
  set eco_clock_slew_in_clock_round 0
}
if {$eco_round eq "clock"} {
  set eco_input 6_final
  set eco_output 7_eco_clock
} elseif {$eco_round eq "data"} {
  set eco_input 7_eco_clock
  set eco_output 7_eco_data
} elseif {$eco_round eq "final"} {
  set eco_input 7_eco_data
  set eco_output 7_eco
} else {
  utl::error FLW 87 "ECO_ROUND is $eco_round, not clock, data or final"
}

set ::clock_tree_built 1
if {[info exists ::env(ECO_REROUTE)]} {
  set eco_reroute $::env(ECO_REROUTE)
} else {
  set eco_reroute 0
}
open_block $build_dir/[expr {$eco_reroute ? "${eco_output}_unrouted" : $eco_input}].odb
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer

if {$eco_reroute} {
  # fall-back route of the round, in a session of its own
  reroute_signal_nets $build_dir/reports/${eco_output}_drc.rpt $eco_layer_adjustment \
    $build_dir/reports/${eco_output}_reroute_congestion.rpt
  check_route $build_dir/reports/${eco_output}_drc.rpt
} else {
  # routed parasitics
  foreach corner $corners {
    read_spef -corner $corner $build_dir/${eco_input}_$corner.spef
  }
  reread_constraints
  report_corners ${eco_output}_start
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${eco_output}_start_electrical.rpt
  report_clock_pin_slew $build_dir/reports/${eco_output}_start_clock_slew.rpt

  remove_fillers
  check_placement
  set start [layout_state]
  global_route -start_incremental

  if {$eco_round eq "clock"} {
    # clock nets over the slew limit, split before the far sinks are judged
    if {$eco_clock_slew_in_clock_round} {
      split_slow_clock_nets $eco_slew_limit BUFx8_ASAP7_75t_L
    }

    # clock leaves
    # A leaf buffer far from some of its registers gives them 100 ps of slew from the wire
    # alone. Signoff holds clock pins to 60 ps at the typical corner, where these wires are
    # nearly as slow as at the slow one, so the far registers are found on the extracted slews
    # at the slow corner with some margin.
    if {$eco_clock_sinks} {
      buffer_far_clock_sinks 45.0 12.0 BUFx8_ASAP7_75t_L
    }

    # port registers
    # Signoff holds port registers within 5% of the period of the mean clock arrival. A clock
    # buffer that the tree stage gave port registers is fed from the clock port through a chain
    # of buffers beside it, and then
    # the registers more than 45 ps from the mean at SS, either side, on extracted wires, get a
    # clock buffer of their own, fed from their tree near them.
    if {$eco_port_registers} {
      foreach name $eco_port_clock_buffers {
        delay_chain_feed $name core_clk BUFx4_ASAP7_75t_L $eco_port_clock_target ss
      }
      port_register_clocks 45.0 $eco_clock_tap_reach 12.0 ss $eco_port_register_extra
    }
    report_clock_pin_slew $build_dir/reports/${eco_output}_buffered_clock_slew.rpt
  } else {
    # Setup at the partitions' inputs is read through their views, which leave out the
    # partition's own on-chip variation (runs/closure_7.rst); a level may give those checks a
    # larger setup uncertainty in the flow than the SDC's.
    if {[info exists eco_partition_setup_uncertainty]} {
      set_clock_uncertainty -setup $eco_partition_setup_uncertainty [get_pins $eco_partition_clock_pins]
      report_corners ${eco_output}_margin
    }
    # slew
    # Nets over the slew limit less a margin on the extracted wires get a buffer halfway along.
    mend_slew $eco_slew_limit BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_R $eco_clock_slew_in_clock_round

    # hold
    # Hold is mended on the extracted parasitics, one buffer at a time at each endpoint, at both
    # corners. The clock nets are all routed and extracted by now; a hold buffer's own nets
    # count as ideal, which makes its data arrive early, so hold reads low rather than high.
    mend_hold $eco_hold_margin extracted
    report_corners ${eco_output}_hold

    # setup
    # With the incremental global route open, the resizer times on the extracted parasitics,
    # and new nets count as ideal. Setup repair on placement parasitics, used before, saw the
    # head report's outputs meet with 15 ps to spare where the extraction gave -7 ps;
    # repair_design there put 380 buffers into 190 nets that only the estimate put over the
    # slew limit, and 6,092 nets were routed again.
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10 -skip_buffer_removal
    report_clock_pin_slew $build_dir/reports/${eco_output}_buffered_clock_slew.rpt
    report_corners ${eco_output}_placed
  }

  legalize_changed_cells $start db
  set changed_nets [destroy_changed_wires $start]
  global_route -end_incremental -congestion_report_file $build_dir/reports/${eco_output}_congestion.rpt

  # detailed route of the changed nets, every other wire kept
  # The fall-back route runs in a session of its own (ECO_REROUTE), which opens this
  # session's database with the signal wires destroyed and finishes the round.
  if {[llength $changed_nets] == 0} {
    utl::info FLW 88 "$eco_round round changed no net, nothing to route"
  } elseif {[route_changed_nets $build_dir/reports/${eco_output}_drc.rpt $eco_route_scope]} {
    check_route $build_dir/reports/${eco_output}_drc.rpt
  } else {
    destroy_signal_wires $changed_nets
    write_db $build_dir/${eco_output}_unrouted.odb
    set ::env(ECO_REROUTE) 1
    exec openroad -no_init -no_splash -exit flow/$::env(BLOCK)/eco.tcl >@ stdout 2>@ stderr
    exit 0
  }
}
check_antennas -report_file $build_dir/reports/${eco_output}_antennas.rpt

# fill, once the data round has placed its cells
if {$eco_round ne "clock"} {
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
}
global_connect
check_supplies

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/$eco_output.odb
if {$eco_round ne "clock"} {
  write_def $build_dir/$eco_output.def
  write_verilog $build_dir/$eco_output.v
}

# parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $build_dir/${eco_output}_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/${eco_output}_$corner.spef
}
reread_constraints 0
report_corners $eco_output
report_clock_arrivals $eco_output
report_clock_pin_slew $build_dir/reports/${eco_output}_clock_slew.rpt
if {$eco_round ne "clock"} {
  report_stage $eco_output
  report_hold_buffers $eco_output
  report_clock_latency -include_internal_latency > $build_dir/reports/${eco_output}_latency.rpt
  report_design_area
}
