# times in ps, loads in fF

# clocks
create_clock -name core_clk -period 5000 [get_ports core_clk]
# axi_clk is core_clk divided by two outside the block, and the tester runs both at the shift rate, so it is declared on its own port
create_clock -name axi_clk -period 5000 -waveform {0 2500} [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the group table SRAMs have a typical view only, so they carry 10% in place of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# The partition's views come from write_timing_model, which writes one table an arc from the
# late analysis and without derate: the cells' larger pin capacitances, so a partition's
# clock-to-output reads up to 6% longer than its early path (doc/plan.rst, "Partition views
# at the top"). With the 5% early derate on top, hold from a partition pin would read up to
# 23 ps better than flat timing; 0.88 on the views' delays covers 0.95 x 0.944 with 1.7% to
# spare. Flat timing has no view, and -quiet keeps the line silent there.
set_timing_derate -early -cell_delay 0.88 [get_lib_cells -quiet */rsq_part]

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# design rules
set_max_transition 200 [current_design]

# drivers and loads
# timing views are written with ::timing_view set, because a driving cell on core_clk would be counted into every arc of the view
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set lane_outputs [get_ports {out_cell[*] out_bitmap[*] out_valid[*] out_credit_ready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_load 4 $lane_outputs
set_load 6 $axi_outputs
set_load 4 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set axi_arrival [at_mean_arrival axi_clk]

# scan chains
# chains 0 to 39 are clocked by core_clk and chain 40 by axi_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_arrival -max 1500 [get_ports $core_scan_in]
set_input_delay {*}$core_arrival -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_arrival -max 1500 [get_ports $core_scan_out]
set_output_delay {*}$core_arrival -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi_arrival -max 1500 [get_ports {scan_in[40]}]
set_input_delay {*}$axi_arrival -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$axi_arrival -max 1500 [get_ports {scan_out[40]}]
set_output_delay {*}$axi_arrival -min 0 [get_ports {scan_out[40]}]

# functional ports keep their budgets
set link_inputs [get_ports {link_data[*] link_valid[*] link_sop[*]}]
set_input_delay {*}$core_arrival -max 470 $link_inputs
set_input_delay {*}$core_arrival -min 0 $link_inputs
set_output_delay {*}$core_arrival -max 590 $lane_outputs
set_output_delay {*}$core_arrival -min 0 $lane_outputs
set_input_delay {*}$core_arrival -max 590 [get_ports {out_credit[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {out_credit[*]}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi_arrival -max 1300 $axi_inputs
set_input_delay {*}$axi_arrival -min 0 $axi_inputs
set_output_delay {*}$axi_arrival -max 1300 $axi_outputs
set_output_delay {*}$axi_arrival -min 0 $axi_outputs

# resets
# both resets assert asynchronously into a two-flop synchronizer, so only the wire to its first stage is bounded, by one period of its clock
# the zero input delays only give the timer a start for the bound, which the maximum delay sets
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
