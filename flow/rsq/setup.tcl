set design rsq
set build_dir build/rsq
set sdc flow/rsq/func.sdc
# The top's sessions take 12 threads whatever THREADS is, since a layout repeats only at
# one thread count and the signed-off top of build b12 ran at 12. Its detailed routing
# took 48 minutes at 6 (trial top-route-pilot, runs/closure_10.rst).
set threads 12

set corners {ss}
set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef build/rsq_part/rsq_part.lef]
set macro_libs [dict create \
  ss [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib build/rsq_part/rsq_part_ss.lib] \
  tt [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib build/rsq_part/rsq_part_tt.lib] \
  ff [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib build/rsq_part/rsq_part_ff.lib]]

# floorplan
set core_margin 1.08
set channel 8.64
set region_width 115.0
set macro_halo 2.0
set sram_channel 8.0
set tap_distance 25

# pins
set link_layer M5
set edge_layers {M5 M7}

# routing
set signal_layers M2-M7
# The top's clock wires run on M6 and M7. On M4 and M5 the global router took the trunk
# round the congestion of the table banks, up to three times the estimated length.
set clock_layers M6-M7
set clock_rc_layer M6

# scan
set scan_async_ports {core_rst_n axi_rst_n}
set scan_excluded {}
set scan_chains {core_clk {32 33 34 35 36 37 38 39} axi_clk {40}}

# placement
set place_density 0.60
set setup_margin 10.0
# The partitions' views read setup at their inputs up to 77 ps better than flat timing, since
# they leave out the partition's own on-chip variation (runs/closure_7.rst). The placement,
# clock tree and global route sessions therefore time those checks with 80 ps more than the
# SDC's 35 ps, so that their repairs see the paths that flat timing judges. With the margin
# at the ECO stage alone, flat timing into the partitions went from -39.1 to -9.3 ps at SS
# (eco-top-margin). The sign-off SDC is unchanged.
set partition_setup_uncertainty 115.0
set partition_clock_pins {u_part*/core_clk}
# The reset registers of P0 and P3 stand beside those of P1 and P2, at the reset pins of P1
# and P2 on the edges of the top region, where the top's register tree has its leaves, and
# their reset wires cross P1 and P2 on M7. Placed by their own partitions' reset pins in the
# channels, a register took its clock from a leaf beyond the next partition (port skew 82.7
# ps in eco-top-clock-slew); kept at the channel's south end, it took it from a leaf that the
# tree fed over about 220 um of wire, and came 73.6 ps after the mean on the routed top of
# clean-11 (trial top-route-pilot, runs/closure_10.rst). Register, partition, pin, side of the partition, width and height in
# um (flow/lib/place.tcl).
set register_regions {
  {partition_reset_n\[0\]_reg} u_part1 core_rst_n east 4.32 5.4
  {partition_reset_n\[3\]_reg} u_part2 core_rst_n west 4.32 5.4
}
