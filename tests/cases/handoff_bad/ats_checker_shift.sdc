# Hand-off check case: scan_en is held in the shift mode, which leaves it free

create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock clk 600 [get_ports {reg_addr[*]}]
set_output_delay -clock clk 600 [get_ports reg_ack]
