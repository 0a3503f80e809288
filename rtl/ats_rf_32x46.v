// Two-port 32x46 register file wrapper, one read and one write port

module ats_rf_32x46 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        read_enable,
    input  wire [4:0]  read_address,
    output wire [45:0] read_data,
    input  wire        write_enable,
    input  wire [4:0]  write_address,
    input  wire [45:0] write_data
);

    // Shift patterns pass through the address and data flops, so scan_en blocks both ports
    wire macro_read_enable;
    wire macro_write_enable;
    assign macro_read_enable = read_enable & ~scan_en;
    assign macro_write_enable = write_enable & ~scan_en;

    fakeregfile_32x46 u_rf (
        .rclk      (clk),
        .ren_in    (macro_read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (macro_write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({46{1'b1}})
    );

endmodule
