# Hand-off check case: the shift period in the func mode, and ports that the netlist lacks

create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 400 [get_ports -filter "direction == input" tl_*]
set_output_delay -clock clk 600 [get_ports {reg_ack reg_rdata[*]}]
