# Hand-off check case: scan_en is left free in the shift mode

create_clock -name clk -period 10000 [get_ports clk]
set_input_delay -clock clk 600 [get_ports {reg_addr[*] scan_en}]
set_output_delay -clock clk 600 [get_ports reg_ack]
