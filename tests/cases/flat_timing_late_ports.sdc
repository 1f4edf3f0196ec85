# die ports wired to the partitions with budgets of a whole core_clk cycle on either side
set partition_inputs [get_ports {link_data[*] link_valid[*] link_sop[*] scan_in[*]}]
set_input_delay -clock core_clk -max 1176 $partition_inputs
set_input_delay -clock core_clk -min -1176 $partition_inputs
set_output_delay -clock core_clk -max 1176 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min -1176 [get_ports {scan_out[*]}]
