set design rsq
set build_dir build/rsq
set sdc flow/rsq/func.sdc
set threads [expr {min($::env(THREADS), 6)}]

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
# The reset registers of P0 and P3 stand in their channel, and the placer put them halfway
# up it by the reset pin, where the nearest clock leaf lay beyond the next partition (port
# skew 82.7 ps in eco-top-clock-slew). They are kept at the channel's south end, where the
# trunk to the partitions' clock pins passes. Register, partitions either side, height in um.
set register_regions {
  {partition_reset_n\[0\]_reg} u_part0 u_part1 11.36
  {partition_reset_n\[3\]_reg} u_part2 u_part3 11.36
}
