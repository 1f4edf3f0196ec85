# times in ps, loads in fF

# clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the link SRAMs have a typical view only, so they carry 10% in place of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# design rules
set_max_transition 200 [current_design]

# drivers and loads
# timing views are written with ::timing_view set, because a driving cell on core_clk would be counted into every arc of the view
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# links from the die pins
set link_inputs [get_ports {link_data[*] link_valid[*] link_sop[*]}]
set_input_delay {*}$core_arrival -max 500 $link_inputs
set_input_delay {*}$core_arrival -min 0 $link_inputs

# release loop
set_output_delay {*}$core_arrival -max 991 [get_ports {head_valid[*] head_version[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {head_valid[*] head_version[*]}]
set grant_inputs [get_ports {grant_valid grant_link[*] grant_lane}]
set_input_delay {*}$core_arrival -max 800 $grant_inputs
set_input_delay {*}$core_arrival -min 0 $grant_inputs

# epoch, force strobes and reset from top registers
set top_registered [get_ports {epoch[*] force_valid[*] force_version[*] core_rst_n}]
set_input_delay {*}$core_arrival -max 250 $top_registered
set_input_delay {*}$core_arrival -min 0 $top_registered

# reports and events to top registers
set reports [get_ports {link_version[*] link_oldest[*] event_*}]
set_output_delay {*}$core_arrival -max 265 $reports
set_output_delay {*}$core_arrival -min 0 $reports

# cell bus and feedthrough
set cell_outputs [get_ports {cell_data[*] cell_valid cell_lane cell_parity}]
set_output_delay {*}$core_arrival -max 941 $cell_outputs
set_output_delay {*}$core_arrival -min 0 $cell_outputs
set_input_delay {*}$core_arrival -max 220 [get_ports thru_in_*]
set_input_delay {*}$core_arrival -min 0 [get_ports thru_in_*]
set_output_delay {*}$core_arrival -max 621 [get_ports thru_out_*]
set_output_delay {*}$core_arrival -min 0 [get_ports thru_out_*]

# scan
# the tester holds scan_in and ignores scan_out in functional mode, so these budgets only keep the ports timed
set_input_delay {*}$core_arrival -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]
