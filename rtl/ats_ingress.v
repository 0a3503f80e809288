// Ingress register on tl_rx and the TLP classifier. tl_rx_ready is a flop and falls one
// cycle late, so the register is a two-entry skid and the second entry takes the header
// that arrives meanwhile. Each entry counts the cycles it has waited, and once one has
// waited two the arbiter gives ingress every slot it asks for.

module ats_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         tl_rx_valid,
    output reg          tl_rx_ready,
    input  wire [127:0] tl_rx_hdr,
    input  wire [31:0]  tl_rx_prefix,
    input  wire         tl_rx_prefix_valid,
    input  wire [11:0]  tl_rx_handle,

    input  wire         init_done,
    input  wire [5:0]   hold_free,
    input  wire [1:0]   stage_primaries,
    input  wire [6:0]   seq_next,
    input  wire [6:0]   seq_oldest,

    output wire         accept,
    output wire         head_valid,
    output wire [172:0] head_tlp,
    output wire [6:0]   head_seq,
    output wire [4:0]   head_kind,
    output wire         head_urgent,
    input  wire         pop
);

    // TLPs inside the block may not span more sequence numbers than the tracker can order
    localparam SPAN_LIMIT = 7'd96;

    assign accept = tl_rx_valid & tl_rx_ready;

    // Skid entries
    reg         valid_0;
    reg         valid_1;
    reg  [1:0]  wait_0;
    reg  [1:0]  wait_1;
    reg  [179:0] entry_0;
    reg  [179:0] entry_1;
    wire [179:0] incoming;

    assign incoming = {tl_rx_hdr, tl_rx_prefix, tl_rx_prefix_valid, tl_rx_handle, seq_next};

    wire load_0_input;
    wire load_0_shift;
    wire load_1_input;

    assign load_0_input = accept & (~valid_0 | (pop & ~valid_1));
    assign load_0_shift = pop & valid_1;
    assign load_1_input = accept & ~load_0_input;

    wire entry_0_clk;
    wire entry_1_clk;

    ats_clock_gate u_entry_0_gate (
        .clk         (clk),
        .enable      (load_0_input | load_0_shift | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_0_clk)
    );

    ats_clock_gate u_entry_1_gate (
        .clk         (clk),
        .enable      (load_1_input | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_1_clk)
    );

    always @(posedge entry_0_clk) begin
        if (!rst_n) begin
            entry_0 <= 180'd0;
        end else if (load_0_shift) begin
            entry_0 <= entry_1;
        end else begin
            entry_0 <= incoming;
        end
    end

    always @(posedge entry_1_clk) begin
        if (!rst_n) begin
            entry_1 <= 180'd0;
        end else begin
            entry_1 <= incoming;
        end
    end

    // Occupancy and waiting time
    wire valid_0_next;
    wire valid_1_next;

    assign valid_0_next = load_0_input | load_0_shift | (valid_0 & ~pop);
    assign valid_1_next = load_1_input | (valid_1 & ~pop);

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_0 <= 1'b0;
            valid_1 <= 1'b0;
            wait_0 <= 2'd0;
            wait_1 <= 2'd0;
        end else begin
            valid_0 <= valid_0_next;
            valid_1 <= valid_1_next;
            if (load_0_shift) begin
                wait_0 <= (wait_1 == 2'd2) ? 2'd2 : wait_1 + 2'd1;
            end else if (load_0_input) begin
                wait_0 <= 2'd0;
            end else if (valid_0 && (wait_0 != 2'd2)) begin
                wait_0 <= wait_0 + 2'd1;
            end
            if (load_1_input) begin
                wait_1 <= 2'd0;
            end else if (valid_1 && (wait_1 != 2'd2)) begin
                wait_1 <= wait_1 + 2'd1;
            end
        end
    end

    assign head_valid = valid_0;
    assign head_tlp = entry_0[179:7];
    assign head_seq = entry_0[6:0];
    assign head_urgent = (valid_0 & (wait_0 == 2'd2)) | (valid_1 & (wait_1 == 2'd2));

    // Classifier
    wire [2:0] format;
    wire [4:0] tlp_type;
    wire [1:0] address_type;
    wire [7:0] message_code;
    wire memory;
    wire atomic;
    wire deferrable_write;
    wire with_data;
    wire translated;
    wire invalidate_completion;
    wire completion;
    wire message;

    assign format = entry_0[179:177];
    assign tlp_type = entry_0[176:172];
    assign address_type = entry_0[159:158];
    assign message_code = entry_0[123:116];
    assign memory = (tlp_type == 5'b00000);
    assign atomic = (tlp_type == 5'b01100) | (tlp_type == 5'b01101) | (tlp_type == 5'b01110);
    assign deferrable_write = (tlp_type == 5'b11011);
    assign with_data = (format == 3'b010) | (format == 3'b011);
    assign translated = (address_type == 2'b10) & ((memory & (with_data | (format == 3'b000) | (format == 3'b001)))
                                                   | ((atomic | deferrable_write) & with_data));
    assign invalidate_completion = (format == 3'b001) & (tlp_type == 5'b10010) & (message_code == 8'h02);
    assign completion = (tlp_type == 5'b01010) | (tlp_type == 5'b01011);
    assign message = (tlp_type[4:3] == 2'b10);

    assign head_kind[4] = translated;
    assign head_kind[3] = translated & with_data;
    assign head_kind[2] = (memory & with_data) | (message & ~invalidate_completion);
    assign head_kind[1] = completion;
    assign head_kind[0] = invalidate_completion;

    // Admission: every TLP that may still need a hold entry must find one
    wire [1:0] occupancy;
    wire [3:0] hold_demand;
    wire [6:0] span;
    wire       ready_next;

    assign occupancy = {1'b0, valid_0} + {1'b0, valid_1};
    assign hold_demand = {2'b00, occupancy} + {3'b000, accept} + {2'b00, stage_primaries} + 4'd1;
    assign span = seq_next - seq_oldest;
    assign ready_next = init_done & ~(valid_0_next & valid_1_next) & ({2'b00, hold_demand} <= hold_free) & (span < SPAN_LIMIT);

    always @(posedge clk) begin
        if (!rst_n) begin
            tl_rx_ready <= 1'b0;
        end else begin
            tl_rx_ready <= ready_next;
        end
    end

endmodule
