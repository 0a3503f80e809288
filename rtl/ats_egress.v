// Egress: a skid buffer in front of the mmu_eg register. The lookup arbiter admits a TLP
// only while the buffer has room for it and for every TLP already in S1 to S3, so a low
// mmu_eg_ready never has to stop the pipeline. Departures are reported one cycle later
// for the drain tracking and the deny counter.

module ats_egress #(
    parameter DEPTH = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         push,
    input  wire [172:0] push_tlp,
    input  wire         push_ur,
    input  wire [6:0]   push_seq,
    output reg  [2:0]   count,

    output reg          mmu_eg_valid,
    input  wire         mmu_eg_ready,
    output wire [127:0] mmu_eg_hdr,
    output wire [31:0]  mmu_eg_prefix,
    output wire         mmu_eg_prefix_valid,
    output wire [11:0]  mmu_eg_handle,
    output wire         mmu_eg_ur,

    output reg          left_valid,
    output reg  [6:0]   left_seq,
    output reg          deny_event
);

    // Buffer
    reg  [2:0]            read_pointer;
    reg  [2:0]            write_pointer;
    wire [181 * DEPTH - 1:0] buffer;
    wire                  pop;

    assign pop = (count != 3'd0) & (~mmu_eg_valid | mmu_eg_ready);

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
            reg  [180:0] word_q;
            wire         slot_clk;

            ats_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      ((push & (write_pointer == slot)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                if (!rst_n) begin
                    word_q <= 181'd0;
                end else begin
                    word_q <= {push_tlp, push_ur, push_seq};
                end
            end

            assign buffer[slot * 181 +: 181] = word_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            count <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
            end
            count <= count + {2'd0, push} - {2'd0, pop};
        end
    end

    // Output register
    reg  [180:0] out_word;
    reg  [180:0] head_word;
    wire         out_clk;
    integer      scan;

    always @* begin
        head_word = 181'd0;
        for (scan = 0; scan < DEPTH; scan = scan + 1) begin
            if ({29'd0, read_pointer} == scan) begin
                head_word = buffer[scan * 181 +: 181];
            end
        end
    end

    ats_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (pop | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        if (!rst_n) begin
            out_word <= 181'd0;
        end else begin
            out_word <= head_word;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            mmu_eg_valid <= 1'b0;
        end else if (pop) begin
            mmu_eg_valid <= 1'b1;
        end else if (mmu_eg_ready) begin
            mmu_eg_valid <= 1'b0;
        end
    end

    assign mmu_eg_hdr = out_word[180:53];
    assign mmu_eg_prefix = out_word[52:21];
    assign mmu_eg_prefix_valid = out_word[20];
    assign mmu_eg_handle = out_word[19:8];
    assign mmu_eg_ur = out_word[7];

    // Departures
    always @(posedge clk) begin
        if (!rst_n) begin
            left_valid <= 1'b0;
            left_seq <= 7'd0;
            deny_event <= 1'b0;
        end else begin
            left_valid <= mmu_eg_valid & mmu_eg_ready;
            left_seq <= out_word[6:0];
            deny_event <= mmu_eg_valid & mmu_eg_ready & out_word[7];
        end
    end

endmodule
