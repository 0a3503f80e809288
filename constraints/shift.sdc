# ats_checker scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is left free, so the shift paths (scan_en high) and the capture
# paths with the switch of scan_en itself (through its buffer tree to the scan
# muxes, the clock gates' test enables and the SRAM enable blocks) are all
# timed at the shift clock.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram_32x46 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# West edge, transaction layer
set_input_delay {*}$outside -max 400 [get_ports -filter "direction == input" tl_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" tl_*]
set_output_delay {*}$outside -max 400 [get_ports -filter "direction == output" tl_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" tl_*]

# East edge, IOMMU across the root complex
set_input_delay {*}$outside -max 560 [get_ports -filter "direction == input" mmu_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" mmu_*]
set_output_delay {*}$outside -max 560 [get_ports -filter "direction == output" mmu_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" mmu_*]

# South edge, register port, reset and scan
set south_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_n scan_en scan_in[*]}]
set south_outputs [get_ports {reg_ack reg_rdata[*] scan_out[*]}]
set_input_delay {*}$outside -max 600 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 600 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
