// Single-port 32x46 SRAM wrapper

module ats_sram_32x46 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [4:0]  address,
    input  wire [45:0] write_data,
    output wire [45:0] read_data
);

    // Shift patterns pass through the address and data flops, so scan_en blocks the macro
    wire macro_enable;
    assign macro_enable = chip_enable & ~scan_en;

    fakeram_32x46 u_ram (
        .clk     (clk),
        .ce_in   (macro_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
