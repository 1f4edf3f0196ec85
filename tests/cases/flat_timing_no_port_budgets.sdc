# the die ports wired to the partitions without their budgets
unset_input_delay -clock core_clk [get_ports {link_data[*] link_valid[*] link_sop[*] scan_in[*]}]
unset_output_delay -clock core_clk [get_ports {scan_out[*]}]
