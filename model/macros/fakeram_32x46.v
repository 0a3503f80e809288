// Simulation model of the fakeram_32x46 macro: a write replaces the word, and read data holds outside a read

module fakeram_32x46 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg  [45:0]   rd_out;
    input  wire [4:0]    addr_in;
    input  wire          we_in;
    input  wire [45:0]   wd_in;
    input  wire          clk;
    input  wire          ce_in;

    reg [45:0] mem [0:31];

    always @(posedge clk) begin
        if (ce_in & we_in) begin
            mem[addr_in] <= wd_in;
        end
    end

    always @(posedge clk) begin
        if (ce_in & ~we_in) begin
            rd_out <= mem[addr_in];
        end
    end

endmodule
