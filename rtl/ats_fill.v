// Fill unit: eight MSHRs, the fill request register and the fill response buffer. An MSHR
// lives from its request to its install, which is a read-modify-write of the set (read the
// tags, pick the way, write) and wakes the hold entries that wait on it. An invalidation that
// overlaps an MSHR whose request went out before it makes the response stale, so the key is
// asked for again. A response checked before the invalidation started is still installed, but
// the sweep waits for it and its waiters do not count it as fresh.

module ats_fill (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         s3_need_fill,
    input  wire         s3_replay,
    input  wire [15:0]  s3_rid,
    input  wire         s3_pasid_valid,
    input  wire [19:0]  s3_pasid,
    input  wire [30:0]  s3_region,
    input  wire [4:0]   s3_page,
    input  wire         s3_write,
    input  wire         s3_atomic,
    input  wire         mshr_reserved,
    output wire         line_match,
    output wire         line_perm,
    output wire         attach,
    output wire [2:0]   attach_mshr,
    output wire         mshr_free,
    output reg  [3:0]   mshrs_busy,

    input  wire         inv_recent,
    input  wire         inv_decoded,
    input  wire [15:0]  inv_rid,
    input  wire [30:0]  inv_region,
    input  wire [30:0]  inv_region_mask,

    output reg          mmu_fill_req_valid,
    input  wire         mmu_fill_req_ready,
    output reg  [2:0]   mmu_fill_req_tag,
    output reg  [15:0]  mmu_fill_req_rid,
    output reg          mmu_fill_req_pasid_valid,
    output reg  [19:0]  mmu_fill_req_pasid,
    output reg  [30:0]  mmu_fill_req_region,

    input  wire         mmu_fill_rsp_valid,
    output reg          mmu_fill_rsp_ready,
    input  wire [2:0]   mmu_fill_rsp_tag,
    input  wire [15:0]  mmu_fill_rsp_rid,
    input  wire         mmu_fill_rsp_pasid_valid,
    input  wire [19:0]  mmu_fill_rsp_pasid,
    input  wire [30:0]  mmu_fill_rsp_region,
    input  wire [63:0]  mmu_fill_rsp_perm,
    input  wire         mmu_fill_rsp_poison,

    output wire         install_read_request,
    output wire         install_write_request,
    output wire [7:0]   install_set,
    output wire [2:0]   install_way,
    output wire [15:0]  install_rid,
    output wire         install_pasid_valid,
    output wire [19:0]  install_pasid,
    output wire [22:0]  install_region_high,
    output wire [63:0]  install_tag,
    output wire [63:0]  install_line,
    output wire         install_busy,
    output wire         install_flag,
    input  wire         install_read_grant,
    input  wire         install_write_grant,
    input  wire         install_info_valid,
    input  wire [7:0]   install_way_hit,
    input  wire [7:0]   install_way_valid,

    output wire         install_done,
    output wire [2:0]   install_mshr,
    output wire         fill_event,
    output wire         poison_event,
    output wire         fill_drop_event
);

    localparam PHASE_IDLE   = 3'd0;
    localparam PHASE_READ   = 3'd1;
    localparam PHASE_WAIT   = 3'd2;
    localparam PHASE_WRITE  = 3'd3;
    localparam PHASE_COMMIT = 3'd4;
    localparam PHASE_AFTER  = 3'd5;

    // Response buffer
    reg         buffer_valid;
    reg  [2:0]  buffer_tag;
    reg  [15:0] buffer_rid;
    reg         buffer_pasid_valid;
    reg  [19:0] buffer_pasid;
    reg  [30:0] buffer_region;
    reg  [63:0] buffer_perm;
    reg         buffer_poison;
    reg  [2:0]  phase;
    wire        response_taken;
    wire        buffer_clk;

    assign response_taken = mmu_fill_rsp_valid & mmu_fill_rsp_ready;

    ats_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (response_taken | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        if (!rst_n) begin
            buffer_tag <= 3'd0;
            buffer_rid <= 16'd0;
            buffer_pasid_valid <= 1'b0;
            buffer_pasid <= 20'd0;
            buffer_region <= 31'd0;
            buffer_perm <= 64'd0;
            buffer_poison <= 1'b0;
        end else begin
            buffer_tag <= mmu_fill_rsp_tag;
            buffer_rid <= mmu_fill_rsp_rid;
            buffer_pasid_valid <= mmu_fill_rsp_pasid_valid;
            buffer_pasid <= mmu_fill_rsp_pasid;
            buffer_region <= mmu_fill_rsp_region;
            buffer_perm <= mmu_fill_rsp_perm;
            buffer_poison <= mmu_fill_rsp_poison;
        end
    end

    // MSHR state, flattened
    wire [7:0]   mshr_valid;
    wire [7:0]   mshr_pending;
    wire [7:0]   mshr_stale;
    wire [7:0]   mshr_stale_now;
    wire [7:0]   mshr_inv_hit;
    wire [7:0]   mshr_match;
    wire [7:0]   mshr_owns_response;
    wire [543:0] mshr_key;
    wire [67:0]  s3_key;

    assign s3_key = {s3_rid, s3_pasid_valid, s3_pasid, s3_region};

    // Response check, in the first cycle of a full buffer
    wire        checking;
    wire [67:0] buffer_key;
    wire        response_ok;
    wire        response_stale;
    wire        response_drop;
    wire        response_retry;
    wire        response_install;

    // The range of an invalidation is decoded in the cycle after its start, so a check waits
    // out that cycle and then sees the overlap.
    assign checking = buffer_valid & (phase == PHASE_IDLE) & ~inv_recent;
    assign buffer_key = {buffer_rid, buffer_pasid_valid, buffer_pasid, buffer_region};
    assign response_ok = mshr_owns_response[buffer_tag];
    assign response_stale = mshr_stale[buffer_tag] | mshr_stale_now[buffer_tag];
    assign response_drop = checking & ~response_ok;
    assign response_retry = checking & response_ok & response_stale;
    assign response_install = checking & response_ok & ~response_stale;

    // Install commit, in the cycle of the write slot
    wire committing;
    reg  install_aged;

    assign committing = (phase == PHASE_COMMIT);
    assign install_done = committing;
    assign install_mshr = buffer_tag;
    assign install_busy = (phase != PHASE_IDLE);
    assign install_flag = install_aged | inv_recent | inv_decoded;

    // The line being installed serves lookups that missed it, until one cycle after its write
    wire line_fresh;

    assign line_fresh = install_busy & ~install_flag;
    assign line_match = s3_need_fill & line_fresh & (s3_key == buffer_key);
    assign line_perm = buffer_perm[{s3_page, s3_write}] & (~s3_atomic | buffer_perm[{s3_page, 1'b0}]);

    // S3 allocate or merge
    reg  [2:0] match_entry;
    reg  [2:0] free_entry;
    wire       matched;
    wire       may_allocate;
    wire       allocate;
    wire       matched_now_installed;
    integer    scan;

    always @* begin
        match_entry = 3'd0;
        free_entry = 3'd0;
        for (scan = 7; scan >= 0; scan = scan - 1) begin
            if (mshr_match[scan]) begin
                match_entry = scan[2:0];
            end
            if (!mshr_valid[scan]) begin
                free_entry = scan[2:0];
            end
        end
    end

    assign matched = |mshr_match;
    assign mshr_free = ~&mshr_valid;
    // An MSHR written this cycle is freed, so a request of its key waits for a free one instead
    assign matched_now_installed = install_done & (match_entry == buffer_tag);
    assign may_allocate = (s3_replay | ~mshr_reserved) & mshr_free;
    assign allocate = s3_need_fill & ~line_match & ~matched & may_allocate;
    assign attach = s3_need_fill & ~line_match & ((matched & ~matched_now_installed) | (~matched & may_allocate));
    assign attach_mshr = matched ? match_entry : free_entry;

    // Fill request register
    reg  [2:0] request_entry;
    wire       request_load;

    always @* begin
        request_entry = 3'd0;
        for (scan = 7; scan >= 0; scan = scan - 1) begin
            if (mshr_pending[scan]) begin
                request_entry = scan[2:0];
            end
        end
    end

    assign request_load = (|mshr_pending) & (~mmu_fill_req_valid | mmu_fill_req_ready);

    always @(posedge clk) begin
        if (!rst_n) begin
            mmu_fill_req_valid <= 1'b0;
            mmu_fill_req_tag <= 3'd0;
            mmu_fill_req_rid <= 16'd0;
            mmu_fill_req_pasid_valid <= 1'b0;
            mmu_fill_req_pasid <= 20'd0;
            mmu_fill_req_region <= 31'd0;
        end else if (request_load) begin
            mmu_fill_req_valid <= 1'b1;
            mmu_fill_req_tag <= request_entry;
            {mmu_fill_req_rid, mmu_fill_req_pasid_valid, mmu_fill_req_pasid, mmu_fill_req_region} <= mshr_key[request_entry * 68 +: 68];
        end else if (mmu_fill_req_ready) begin
            mmu_fill_req_valid <= 1'b0;
        end
    end

    // MSHRs
    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_mshr
            reg        valid_q;
            reg        pending_q;
            reg        outstanding_q;
            reg        stale_q;
            reg        requested_q;
            reg        asked_before_q;
            reg        overlap_check_q;
            reg [67:0] key_q;
            wire       allocate_here;
            wire       key_clk;

            assign allocate_here = allocate & (free_entry == index);
            assign mshr_match[index] = valid_q & (key_q == s3_key);
            assign mshr_owns_response[index] = valid_q & outstanding_q & (key_q == buffer_key);
            assign mshr_inv_hit[index] = inv_decoded & overlap_check_q & (key_q[67:52] == inv_rid) & (((key_q[30:0] ^ inv_region) & inv_region_mask) == 31'd0);

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid_q <= 1'b0;
                    pending_q <= 1'b0;
                    outstanding_q <= 1'b0;
                    stale_q <= 1'b0;
                    requested_q <= 1'b0;
                    asked_before_q <= 1'b0;
                    overlap_check_q <= 1'b0;
                end else begin
                    if (allocate_here) begin
                        valid_q <= 1'b1;
                    end else if (install_done && (buffer_tag == index)) begin
                        valid_q <= 1'b0;
                    end

                    // Asked again after a stale response
                    if (allocate_here) begin
                        pending_q <= 1'b1;
                    end else if (response_retry && (buffer_tag == index)) begin
                        pending_q <= 1'b1;
                    end else if (request_load && (request_entry == index)) begin
                        pending_q <= 1'b0;
                    end

                    if (mmu_fill_req_valid && mmu_fill_req_ready && (mmu_fill_req_tag == index)) begin
                        outstanding_q <= 1'b1;
                    end else if (checking && response_ok && (buffer_tag == index)) begin
                        outstanding_q <= 1'b0;
                    end

                    // Sent before the start of an invalidation: the request went out in an earlier
                    // cycle and has not been replaced by a new request since
                    if (allocate_here | (response_retry && (buffer_tag == index))) begin
                        requested_q <= 1'b0;
                    end else if (mmu_fill_req_valid && mmu_fill_req_ready && (mmu_fill_req_tag == index)) begin
                        requested_q <= 1'b1;
                    end
                    asked_before_q <= valid_q & requested_q;
                    overlap_check_q <= inv_recent & asked_before_q & requested_q & ~allocate_here & ~(response_retry && (buffer_tag == index));

                    // The response of an install under way is past its check, so only the others go stale
                    if (allocate_here | (response_retry && (buffer_tag == index))) begin
                        stale_q <= 1'b0;
                    end else if (mshr_inv_hit[index] && !(install_busy && (buffer_tag == index))) begin
                        stale_q <= 1'b1;
                    end
                end
            end

            // The key of a free MSHR may load without an allocation, which keeps this enable short
            ats_clock_gate u_key_gate (
                .clk         (clk),
                .enable      ((s3_need_fill & ~valid_q & (free_entry == index)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (key_clk)
            );

            always @(posedge key_clk) begin
                if (!rst_n) begin
                    key_q <= 68'd0;
                end else begin
                    key_q <= s3_key;
                end
            end

            assign mshr_valid[index] = valid_q;
            assign mshr_pending[index] = pending_q;
            assign mshr_stale[index] = stale_q;
            assign mshr_stale_now[index] = mshr_inv_hit[index];
            assign mshr_key[index * 68 +: 68] = key_q;
        end
    endgenerate

    always @* begin
        mshrs_busy = 4'd0;
        for (scan = 0; scan < 8; scan = scan + 1) begin
            mshrs_busy = mshrs_busy + {3'd0, mshr_valid[scan]};
        end
    end

    // Install way: the way holding the key, else an invalid way, else the victim
    reg  [2:0] victim;
    reg  [2:0] target_way;
    reg        target_victim;
    reg  [2:0] hit_way;
    reg  [2:0] empty_way;
    wire       any_hit;
    wire       any_empty;

    always @* begin
        hit_way = 3'd0;
        empty_way = 3'd0;
        for (scan = 7; scan >= 0; scan = scan - 1) begin
            if (install_way_hit[scan]) begin
                hit_way = scan[2:0];
            end
            if (!install_way_valid[scan]) begin
                empty_way = scan[2:0];
            end
        end
    end

    assign any_hit = |install_way_hit;
    assign any_empty = ~&install_way_valid;

    // Install sequence
    wire buffer_release;

    assign buffer_release = response_drop | response_retry | (phase == PHASE_AFTER);

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_valid <= 1'b0;
            phase <= PHASE_IDLE;
            target_way <= 3'd0;
            target_victim <= 1'b0;
            victim <= 3'd0;
            mmu_fill_rsp_ready <= 1'b0;
            install_aged <= 1'b0;
        end else begin
            // An invalidation of the installing key started after its response was checked
            if (phase == PHASE_AFTER) begin
                install_aged <= 1'b0;
            end else if (install_busy && mshr_inv_hit[buffer_tag]) begin
                install_aged <= 1'b1;
            end

            if (response_taken) begin
                buffer_valid <= 1'b1;
            end else if (buffer_release) begin
                buffer_valid <= 1'b0;
            end
            mmu_fill_rsp_ready <= ~(response_taken | (buffer_valid & ~buffer_release));

            case (phase)
                PHASE_IDLE: begin
                    if (response_install) begin
                        phase <= PHASE_READ;
                    end
                end
                PHASE_READ: begin
                    if (install_read_grant) begin
                        phase <= PHASE_WAIT;
                    end
                end
                PHASE_WAIT: begin
                    if (install_info_valid) begin
                        phase <= PHASE_WRITE;
                        target_victim <= ~any_hit & ~any_empty;
                        if (any_hit) begin
                            target_way <= hit_way;
                        end else if (any_empty) begin
                            target_way <= empty_way;
                        end else begin
                            target_way <= victim;
                        end
                    end
                end
                PHASE_WRITE: begin
                    if (install_write_grant) begin
                        phase <= PHASE_COMMIT;
                    end
                end
                PHASE_COMMIT: begin
                    phase <= PHASE_AFTER;
                    if (target_victim) begin
                        victim <= victim + 3'd1;
                    end
                end
                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase
        end
    end

    assign install_read_request = (phase == PHASE_READ);
    assign install_write_request = (phase == PHASE_WRITE);
    assign install_set = buffer_region[7:0] ^ buffer_rid[15:8] ^ buffer_rid[7:0];
    assign install_way = target_way;
    assign install_rid = buffer_rid;
    assign install_pasid_valid = buffer_pasid_valid;
    assign install_pasid = buffer_pasid;
    assign install_region_high = buffer_region[30:8];
    assign install_tag = {1'b1, buffer_rid, buffer_pasid_valid, buffer_pasid, buffer_region[30:8], 3'b000};
    assign install_line = buffer_perm;

    // Events for the counters
    assign fill_event = install_done;
    assign poison_event = checking & buffer_poison;
    assign fill_drop_event = response_drop;

endmodule
