// Invalidation tracker. A descriptor takes the lowest free ITag, loads its range into the
// overlap table and its Invalidate Request into the tl_tx register in the same cycle.
// Each ITag then counts completions from its own Requester ID, or times out on the tick
// counters, waits for its sweep and for every TLP accepted before that point to leave,
// and retires with one mmu_done report. The done ID waits in the side-state SRAM.

module ats_inv_tracker #(
    parameter NUM_ITAGS = 32
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         mmu_desc_valid,
    output wire         mmu_desc_ready,
    input  wire [127:0] mmu_desc,

    output wire         tl_tx_valid,
    input  wire         tl_tx_ready,
    output wire [127:0] tl_tx_hdr,
    output wire [31:0]  tl_tx_prefix,
    output wire         tl_tx_prefix_valid,
    output wire [63:0]  tl_tx_data,

    output wire         mmu_done_valid,
    input  wire         mmu_done_ready,
    output wire [7:0]   mmu_done_id,
    output wire         mmu_done_status,

    input  wire [15:0]  rc_id,
    input  wire [3:0]   timeout_ticks,
    input  wire [23:0]  timeout_period,
    input  wire         timeout_restart,

    input  wire         init_done,

    input  wire [15:0]  overlap_rid,
    input  wire [35:0]  overlap_page,
    output wire         overlap_hit,

    output wire         inv_start_valid,
    output wire [4:0]   inv_start_itag,
    output wire [15:0]  inv_start_rid,
    output wire [35:0]  inv_start_paddr,
    output wire         inv_start_ps,

    input  wire         sweep_done_valid,
    input  wire [4:0]   sweep_done_itag,

    input  wire         cpl_valid,
    input  wire [15:0]  cpl_oid,
    input  wire [31:0]  cpl_vector,
    input  wire [2:0]   cpl_cc,

    input  wire [6:0]   seq_next,
    input  wire [6:0]   seq_oldest,
    input  wire         seq_empty,

    output wire [5:0]   itags_busy,
    output wire [5:0]   stray_count,
    output wire         timeout_event
);

    // Descriptor fields
    wire [7:0]  desc_done_id;
    wire [15:0] desc_rid;
    wire        desc_pv;
    wire [19:0] desc_pasid;
    wire [44:0] desc_uaddr;
    wire        desc_us;
    wire [35:0] desc_paddr;
    wire        desc_ps;

    assign desc_done_id = mmu_desc[127:120];
    assign desc_rid = mmu_desc[119:104];
    assign desc_pv = mmu_desc[103];
    assign desc_pasid = mmu_desc[102:83];
    assign desc_uaddr = mmu_desc[82:38];
    assign desc_us = mmu_desc[37];
    assign desc_paddr = mmu_desc[36:1];
    assign desc_ps = mmu_desc[0];

    // Per-ITag state, collected from the generate loop below
    wire [NUM_ITAGS-1:0] itag_free;
    wire [NUM_ITAGS-1:0] itag_ready_to_retire;
    wire [NUM_ITAGS-1:0] itag_timed_out;
    wire [NUM_ITAGS-1:0] itag_stray;

    // ITag allocation, lowest free number first
    reg [4:0]  alloc_itag;
    reg        any_free;
    integer    alloc_index;

    always @(*) begin
        alloc_itag = 5'd0;
        any_free = 1'b0;
        for (alloc_index = NUM_ITAGS - 1; alloc_index >= 0; alloc_index = alloc_index - 1) begin
            if (itag_free[alloc_index]) begin
                alloc_itag = alloc_index[4:0];
                any_free = 1'b1;
            end
        end
    end

    // Descriptor intake
    reg  desc_ready_q;
    reg  write_pending;
    reg  tx_valid_q;
    wire accept;
    wire tx_fire;

    assign accept = mmu_desc_valid & desc_ready_q & rst_n;
    assign tx_fire = tx_valid_q & tl_tx_ready;

    // Ready waits for the tl_tx register to drain, so we take at most one descriptor every two cycles
    always @(posedge clk) begin
        desc_ready_q <= rst_n & init_done & any_free & ~accept & ~(tx_valid_q & ~tl_tx_ready);
    end

    assign mmu_desc_ready = desc_ready_q;

    assign inv_start_valid = accept;
    assign inv_start_itag = alloc_itag;
    assign inv_start_rid = desc_rid;
    assign inv_start_paddr = desc_paddr;
    assign inv_start_ps = desc_ps;

    // Gates and gated data see only flops, reset included, because a cycle-based simulator can
    // let a gate enable that follows an input port take the value after the edge
    reg in_reset;

    always @(posedge clk) begin
        in_reset <= ~rst_n;
    end

    // Invalidate Request register. It follows the port while ready is high and holds from the
    // acceptance on, so its gate never waits for the port's valid.
    wire request_enable;
    wire request_clk;

    assign request_enable = desc_ready_q | in_reset;

    ats_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request_enable),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    reg [15:0] tx_rc_id;
    reg [4:0]  tx_itag;
    reg [15:0] tx_rid;
    reg        tx_pv;
    reg [19:0] tx_pasid;
    reg [44:0] tx_uaddr;
    reg        tx_us;
    reg [7:0]  tx_done_id;

    always @(posedge request_clk) begin
        tx_rc_id <= {16{~in_reset}} & rc_id;
        tx_itag <= {5{~in_reset}} & alloc_itag;
        tx_rid <= {16{~in_reset}} & desc_rid;
        tx_pv <= ~in_reset & desc_pv;
        tx_pasid <= {20{~in_reset}} & desc_pasid;
        tx_uaddr <= {45{~in_reset}} & desc_uaddr;
        tx_us <= ~in_reset & desc_us;
        tx_done_id <= {8{~in_reset}} & desc_done_id;
    end

    always @(posedge clk) begin
        tx_valid_q <= rst_n & (accept | (tx_valid_q & ~tl_tx_ready));
    end

    // Message with data, Fmt 011 Type 10010 Length 2, message code 01
    assign tl_tx_valid = tx_valid_q;
    assign tl_tx_hdr = {32'h7200_0002, tx_rc_id, 3'b000, tx_itag, 8'h01, tx_rid, 16'h0000, 32'h0000_0000};
    assign tl_tx_prefix = {8'h91, 2'b00, 1'b0, 1'b0, tx_pasid};
    assign tl_tx_prefix_valid = tx_pv;
    assign tl_tx_data = {{7{tx_uaddr[44]}}, tx_uaddr, tx_us, 11'h000};

    // Overlap table
    wire       retire_fire;
    reg  [4:0] retire_itag;

    ats_overlap #(
        .NUM_ITAGS (NUM_ITAGS)
    ) u_overlap (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load_valid  (accept),
        .load_itag   (alloc_itag),
        .load_rid    (desc_rid),
        .load_paddr  (desc_paddr),
        .load_ps     (desc_ps),
        .clear_valid (retire_fire),
        .clear_itag  (retire_itag),
        .query_rid   (overlap_rid),
        .query_page  (overlap_page),
        .query_hit   (overlap_hit)
    );

    // Timeout tick prescaler, counting down from TIMEOUT.PERIOD
    reg [23:0] prescale_count;
    reg        tick;
    wire       prescale_wrap;

    assign prescale_wrap = (prescale_count == 24'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            prescale_count <= 24'd0;
        end else if (timeout_restart || prescale_wrap) begin
            prescale_count <= timeout_period;
        end else begin
            prescale_count <= prescale_count - 24'd1;
        end
    end

    always @(posedge clk) begin
        tick <= rst_n & ~timeout_restart & prescale_wrap;
    end

    // Sequence pointers for the drain check, one cycle behind, which only delays retirement
    reg [6:0] seq_next_q;
    reg [6:0] seq_inside_q;
    reg       seq_empty_q;

    always @(posedge clk) begin
        seq_next_q <= {7{rst_n}} & seq_next;
        seq_inside_q <= {7{rst_n}} & (seq_next - seq_oldest);
        seq_empty_q <= ~rst_n | seq_empty;
    end

    // Completions, registered on entry because they fan out to every ITag
    reg [15:0] cpl_oid_q;
    reg [31:0] cpl_vector_q;
    reg [2:0]  cpl_cc_q;

    always @(posedge clk) begin
        cpl_oid_q <= {16{rst_n}} & cpl_oid;
        cpl_vector_q <= {32{rst_n & cpl_valid}} & cpl_vector;
        cpl_cc_q <= {3{rst_n}} & cpl_cc;
    end

    // Per-ITag state
    genvar itag;
    generate
        for (itag = 0; itag < NUM_ITAGS; itag = itag + 1) begin : g_itag
            wire accept_this;
            wire sent_this;
            wire retire_this;
            wire sweep_done_this;

            assign accept_this = accept & (alloc_itag == itag);
            assign sent_this = tx_fire & (tx_itag == itag);
            assign retire_this = retire_fire & (retire_itag == itag);
            assign sweep_done_this = sweep_done_valid & (sweep_done_itag == itag);

            // Target Requester ID, copied from the request register in the cycle after acceptance
            wire rid_enable;
            wire rid_clk;
            reg  [15:0] rid;

            assign rid_enable = (write_pending & (tx_itag == itag)) | in_reset;

            ats_clock_gate u_rid_gate (
                .clk         (clk),
                .enable      (rid_enable),
                .test_enable (scan_en),
                .gated_clk   (rid_clk)
            );

            always @(posedge rid_clk) begin
                rid <= {16{~in_reset}} & tx_rid;
            end

            // Life of the ITag
            reg busy;
            reg quarantine;
            reg sent;
            reg resolved;
            reg timed_out;
            reg swept;
            reg drain_armed;
            reg drained;

            // Completion counting
            reg       cc_seen;
            reg [2:0] remaining;
            wire      counting;
            wire      completes;
            wire      times_out;

            assign counting = cpl_vector_q[itag] & busy & sent & ~resolved & (cpl_oid_q == rid);
            assign completes = counting & (cc_seen ? (remaining == 3'd1) : (cpl_cc_q == 3'd1));

            // A CC of 0 means 8, which the 3-bit decrement gives as 7 remaining. Like the other
            // flags, the count is cleared at retirement, so the port's valid reaches only busy.
            always @(posedge clk) begin
                if (!rst_n || retire_this) begin
                    cc_seen <= 1'b0;
                    remaining <= 3'd0;
                end else if (counting) begin
                    cc_seen <= 1'b1;
                    remaining <= (cc_seen ? remaining : cpl_cc_q) - 3'd1;
                end
            end

            // Ticks since the send, then since the timeout for the quarantine
            reg  [4:0] ticks;
            wire       ticking;

            // The count also restarts when a completion in the same cycle wins over the timeout.
            // That ITag never reads its ticks again, and the completion stays off this path.
            wire tick_limit;

            assign ticking = (busy & sent & ~resolved) | timed_out | quarantine;
            assign tick_limit = busy & sent & ~resolved & (ticks >= {1'b0, timeout_ticks});
            assign times_out = tick_limit & ~completes;

            always @(posedge clk) begin
                if (!rst_n || sent_this || tick_limit) begin
                    ticks <= 5'd0;
                end else if (tick && ticking && ticks != 5'd31) begin
                    ticks <= ticks + 5'd1;
                end
            end

            // Reset starts every ITag in quarantine, because an endpoint may still answer an old request
            always @(posedge clk) begin
                if (!rst_n) begin
                    busy <= 1'b0;
                    quarantine <= 1'b1;
                end else if (accept_this) begin
                    busy <= 1'b1;
                    quarantine <= 1'b0;
                end else if (retire_this) begin
                    busy <= 1'b0;
                    quarantine <= timed_out;
                end else if (quarantine && ticks > {1'b0, timeout_ticks}) begin
                    quarantine <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (!rst_n || retire_this) begin
                    sent <= 1'b0;
                    resolved <= 1'b0;
                    timed_out <= 1'b0;
                    swept <= 1'b0;
                end else begin
                    if (sent_this) begin
                        sent <= 1'b1;
                    end
                    if (completes || times_out) begin
                        resolved <= 1'b1;
                    end
                    if (times_out) begin
                        timed_out <= 1'b1;
                    end
                    if (sweep_done_this && busy) begin
                        swept <= 1'b1;
                    end
                end
            end

            // Drain. With at most 100 TLPs inside, the oldest is at or past the snapshot exactly
            // when the distance from the snapshot to seq_next is at least the count inside.
            reg  [6:0] snapshot;
            wire [6:0] next_distance;
            wire       passed;

            assign next_distance = seq_next_q - snapshot;
            assign passed = seq_empty_q | (next_distance >= seq_inside_q);

            always @(posedge clk) begin
                if (!rst_n || retire_this) begin
                    drain_armed <= 1'b0;
                    snapshot <= 7'd0;
                end else if (busy && resolved && swept && !drain_armed) begin
                    drain_armed <= 1'b1;
                    snapshot <= seq_next;
                end
            end

            always @(posedge clk) begin
                if (!rst_n || retire_this) begin
                    drained <= 1'b0;
                end else if (drain_armed && passed) begin
                    drained <= 1'b1;
                end
            end

            assign itag_free[itag] = ~busy & ~quarantine;
            assign itag_ready_to_retire[itag] = busy & drained;
            assign itag_timed_out[itag] = timed_out;
            assign itag_stray[itag] = cpl_vector_q[itag] & ~counting;
        end
    endgenerate

    // Completion vector bits above the last ITag are always stray
    wire [31:0] stray_vector;

    generate
        if (NUM_ITAGS < 32) begin : g_stray_wide
            assign stray_vector = {cpl_vector_q[31:NUM_ITAGS], itag_stray};
        end else begin : g_stray_full
            assign stray_vector = itag_stray;
        end
    endgenerate

    // Stray bits are registered, then counted as a tree of pair sums
    reg  [31:0] stray_vector_q;
    wire [31:0] stray_pairs;
    wire [23:0] stray_quads;
    wire [15:0] stray_octets;
    wire [9:0]  stray_halves;

    always @(posedge clk) begin
        stray_vector_q <= {32{rst_n}} & stray_vector;
    end

    genvar sum_index;
    generate
        for (sum_index = 0; sum_index < 16; sum_index = sum_index + 1) begin : g_pair
            assign stray_pairs[2*sum_index +: 2] = {1'b0, stray_vector_q[2*sum_index]} + {1'b0, stray_vector_q[2*sum_index+1]};
        end
        for (sum_index = 0; sum_index < 8; sum_index = sum_index + 1) begin : g_quad
            assign stray_quads[3*sum_index +: 3] = {1'b0, stray_pairs[4*sum_index +: 2]} + {1'b0, stray_pairs[4*sum_index+2 +: 2]};
        end
        for (sum_index = 0; sum_index < 4; sum_index = sum_index + 1) begin : g_octet
            assign stray_octets[4*sum_index +: 4] = {1'b0, stray_quads[6*sum_index +: 3]} + {1'b0, stray_quads[6*sum_index+3 +: 3]};
        end
        for (sum_index = 0; sum_index < 2; sum_index = sum_index + 1) begin : g_half
            assign stray_halves[5*sum_index +: 5] = {1'b0, stray_octets[8*sum_index +: 4]} + {1'b0, stray_octets[8*sum_index+4 +: 4]};
        end
    endgenerate

    assign stray_count = {1'b0, stray_halves[4:0]} + {1'b0, stray_halves[9:5]};

    // Retirement, one ITag at a time through the SRAM read and the mmu_done register
    reg     any_ready_to_retire;
    reg     done_pending;
    reg     done_status_pending;
    reg     done_valid_q;
    reg [7:0] done_id_q;
    reg     done_status_q;
    integer retire_index;

    always @(*) begin
        retire_itag = 5'd0;
        any_ready_to_retire = 1'b0;
        for (retire_index = NUM_ITAGS - 1; retire_index >= 0; retire_index = retire_index - 1) begin
            if (itag_ready_to_retire[retire_index]) begin
                retire_itag = retire_index[4:0];
                any_ready_to_retire = 1'b1;
            end
        end
    end

    // The done ID is written in the cycle after acceptance, and a retirement read waits for that write
    assign retire_fire = any_ready_to_retire & ~write_pending & ~done_pending & ~done_valid_q;

    always @(posedge clk) begin
        write_pending <= accept;
    end

    // Side state
    wire        side_enable;
    wire [4:0]  side_address;
    wire [45:0] side_write_data;
    wire [45:0] side_read_data;

    assign side_enable = write_pending | retire_fire;
    assign side_address = write_pending ? tx_itag : retire_itag;
    assign side_write_data = {38'd0, tx_done_id};

    ats_sram_32x46 u_side (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (side_enable),
        .write_enable (write_pending),
        .address      (side_address),
        .write_data   (side_write_data),
        .read_data    (side_read_data)
    );

    always @(posedge clk) begin
        done_pending <= rst_n & retire_fire;
        done_status_pending <= rst_n & itag_timed_out[retire_itag];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            done_valid_q <= 1'b0;
            done_id_q <= 8'd0;
            done_status_q <= 1'b0;
        end else if (done_pending) begin
            done_valid_q <= 1'b1;
            done_id_q <= side_read_data[7:0];
            done_status_q <= done_status_pending;
        end else if (mmu_done_ready) begin
            done_valid_q <= 1'b0;
        end
    end

    assign mmu_done_valid = done_valid_q;
    assign mmu_done_id = done_id_q;
    assign mmu_done_status = done_status_q;

    // A timeout is counted when its ITag retires, so that only one is reported per cycle
    assign timeout_event = retire_fire & itag_timed_out[retire_itag];

    // ITags in use
    reg [5:0] busy_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy_count <= 6'd0;
        end else if (accept && !retire_fire) begin
            busy_count <= busy_count + 6'd1;
        end else if (retire_fire && !accept) begin
            busy_count <= busy_count - 6'd1;
        end
    end

    assign itags_busy = busy_count;

endmodule
