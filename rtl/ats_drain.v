// Sequence numbers of the TLPs in the block, for the invalidation tracker's drain.
// A TLP is numbered when tl_rx accepts it and is present until it leaves on mmu_eg or is
// consumed as an Invalidate Completion. The oldest pointer steps over departed numbers two
// a cycle, so it may trail the true oldest by a few cycles, which only delays a retirement.

module ats_drain (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       accept,
    input  wire       left_valid,
    input  wire [6:0] left_seq,
    input  wire       consume_valid,
    input  wire [6:0] consume_seq,

    output reg  [6:0] seq_next,
    output reg  [6:0] seq_oldest,
    output wire       seq_empty
);

    reg  [127:0] present;
    wire [127:0] present_set;
    wire [127:0] present_clear;

    assign present_set = {127'd0, accept} << seq_next;
    assign present_clear = ({127'd0, left_valid} << left_seq) | ({127'd0, consume_valid} << consume_seq);

    // Oldest pointer
    wire [6:0] second;
    wire       step_first;
    wire       step_second;

    assign second = seq_oldest + 7'd1;
    assign step_first = (seq_oldest != seq_next) & ~present[seq_oldest];
    assign step_second = step_first & (second != seq_next) & ~present[second];

    always @(posedge clk) begin
        if (!rst_n) begin
            present <= 128'd0;
            seq_next <= 7'd0;
            seq_oldest <= 7'd0;
        end else begin
            present <= (present & ~present_clear) | present_set;
            if (accept) begin
                seq_next <= seq_next + 7'd1;
            end
            if (step_second) begin
                seq_oldest <= seq_oldest + 7'd2;
            end else if (step_first) begin
                seq_oldest <= second;
            end
        end
    end

    assign seq_empty = (seq_oldest == seq_next);

endmodule
