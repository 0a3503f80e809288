// Single-port 256x128 SRAM wrapper

module ats_sram_256x128 (
    input  wire          clk,
    input  wire          scan_en,
    input  wire          chip_enable,
    input  wire          write_enable,
    input  wire [7:0]    address,
    input  wire [127:0]  write_data,
    output wire [127:0]  read_data
);

    // Shift patterns pass through the address and data flops, so scan_en blocks the macro
    wire macro_enable;
    assign macro_enable = chip_enable & ~scan_en;

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (macro_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
