set design rsq_part
set build_dir build/rsq_part
set sdc flow/rsq_part/func.sdc
set threads [expr {min($::env(THREADS), 6)}]

set corners {ss}
set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef]
set macro_libs [dict create \
  ss [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib] \
  tt [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib] \
  ff [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib]]

# floorplan
set target_utilization 0.52
set placed_growth 1.24
set core_margin 1.08
set macro_halo 2.0
set sram_channel 8.0
set east_column 8.0
set tap_distance 25

# pins
set edge_layers {M4 M6}
set link_layer M5

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set clock_rc_layer M5
# clock buffers further than this from a pin they drive move toward their pins
set clock_buffer_reach 25

# scan
set scan_async_ports {}
set scan_excluded {}
set scan_chains {core_clk {0 1 2 3 4 5 6 7}}

# placement
set place_density 0.68
set setup_margin 10.0
