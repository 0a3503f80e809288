// Cache sweep. After reset it writes every set's tag words to zero, one set a slot, and
// then reports init_done. Each started invalidation queues a job that reads each set its
// range can touch, clears the ways of the range's requester ID and regions, and writes back
// the words it changed. When four jobs are already queued, later invalidations are covered
// by one more clear of all 256 sets instead. Finished ITags are reported one a cycle.

module ats_sweep #(
    parameter NUM_ITAGS = 32
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         inv_start_valid,
    input  wire [4:0]   inv_start_itag,
    input  wire [15:0]  inv_start_rid,
    input  wire [35:0]  inv_start_paddr,
    input  wire         inv_start_ps,

    output reg          inv_recent,
    output reg          inv_decoded,
    output reg  [15:0]  inv_rid,
    output reg  [30:0]  inv_region,
    output wire [30:0]  inv_region_mask,

    output reg          init_done,
    output wire         sweep_busy,

    output wire         read_request,
    output wire         write_request,
    output wire         clear_request,
    output wire         release_lock,
    output wire [7:0]   set,
    input  wire         read_grant,
    input  wire         write_grant,
    input  wire         clear_grant,
    input  wire         info_valid,
    input  wire         info_changed,
    input  wire         install_busy,

    output wire [15:0]  match_rid,
    output wire [22:0]  match_region_high,
    output wire [22:0]  match_region_mask,

    output reg          sweep_done_valid,
    output reg  [4:0]   sweep_done_itag
);

    localparam QUEUE_DEPTH = 4;

    // Started invalidation, one cycle later
    reg [4:0]  inv_itag;
    reg [15:0] inv_start_rid_q;
    reg [35:0] inv_paddr;
    reg        inv_ps;

    always @(posedge clk) begin
        if (!rst_n) begin
            inv_recent <= 1'b0;
            inv_itag <= 5'd0;
            inv_start_rid_q <= 16'd0;
            inv_paddr <= 36'd0;
            inv_ps <= 1'b0;
        end else begin
            inv_recent <= inv_start_valid;
            if (inv_start_valid) begin
                inv_itag <= inv_start_itag;
                inv_start_rid_q <= inv_start_rid;
                inv_paddr <= inv_start_paddr;
                inv_ps <= inv_start_ps;
            end
        end
    end

    // Range decode: with the size bit set, the ones below the lowest zero and that zero are free
    reg  [30:0] region_free;
    integer     bit_index;

    always @* begin
        for (bit_index = 0; bit_index < 31; bit_index = bit_index + 1) begin
            region_free[bit_index] = inv_ps & (&(inv_paddr | ~((36'd1 << (bit_index + 5)) - 36'd1)));
        end
    end

    // Decoded range, two cycles after the start
    reg  [4:0]  range_itag;
    reg  [30:0] range_free;

    always @(posedge clk) begin
        if (!rst_n) begin
            inv_decoded <= 1'b0;
            range_itag <= 5'd0;
            inv_rid <= 16'd0;
            inv_region <= 31'd0;
            range_free <= 31'd0;
        end else begin
            inv_decoded <= inv_recent;
            if (inv_recent) begin
                range_itag <= inv_itag;
                inv_rid <= inv_start_rid_q;
                inv_region <= inv_paddr[35:5] & ~region_free;
                range_free <= region_free;
            end
        end
    end

    assign inv_region_mask = ~range_free;

    // Job queue
    wire [83 * QUEUE_DEPTH - 1:0] queue_entry;
    reg  [1:0]  queue_head;
    reg  [1:0]  queue_tail;
    reg  [2:0]  queue_count;
    wire        queue_push;
    wire        queue_pop;
    wire        queue_full;
    wire [82:0] queue_word;

    reg  [NUM_ITAGS - 1:0] flush_pending;
    reg  [NUM_ITAGS - 1:0] flush_current;
    reg  [NUM_ITAGS - 1:0] done_pending;
    reg                    flush_active;
    reg  [7:0]             flush_set;
    wire                   flush_start;
    wire [NUM_ITAGS - 1:0] overflow_itag;
    reg  [NUM_ITAGS - 1:0] queued_itags;

    assign queue_full = (queue_count == QUEUE_DEPTH);
    assign queue_push = inv_decoded & ~queue_full & ~(|flush_pending);
    assign queue_word = {range_itag, inv_rid, inv_region, range_free};
    assign overflow_itag = (inv_decoded & ~queue_push) ? ({{(NUM_ITAGS - 1){1'b0}}, 1'b1} << range_itag) : {NUM_ITAGS{1'b0}};

    genvar slot;
    generate
        for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : g_queue
            reg  [82:0] word_q;
            wire        slot_clk;

            ats_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      ((queue_push & (queue_tail == slot)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                if (!rst_n) begin
                    word_q <= 83'd0;
                end else begin
                    word_q <= queue_word;
                end
            end

            assign queue_entry[slot * 83 +: 83] = word_q;
        end
    endgenerate

    // ITags that wait in the queue, for a flush that absorbs them
    integer queue_index;

    always @* begin
        queued_itags = {NUM_ITAGS{1'b0}};
        for (queue_index = 0; queue_index < QUEUE_DEPTH; queue_index = queue_index + 1) begin
            if (((queue_index - {30'd0, queue_head}) & 3) < {29'd0, queue_count}) begin
                queued_itags = queued_itags | ({{(NUM_ITAGS - 1){1'b0}}, 1'b1} << queue_entry[queue_index * 83 + 78 +: 5]);
            end
        end
    end

    // Active job
    reg         job_active;
    reg  [4:0]  job_itag;
    reg  [15:0] job_rid;
    reg  [30:0] job_region;
    reg  [30:0] job_free;
    reg  [7:0]  job_step;
    reg  [1:0]  job_phase;
    wire [7:0]  job_set;
    wire        job_last;
    wire        job_step_done;

    localparam JOB_READ  = 2'd0;
    localparam JOB_WAIT  = 2'd1;
    localparam JOB_WRITE = 2'd2;

    assign job_set = ((job_region[7:0] & ~job_free[7:0]) | (job_step & job_free[7:0])) ^ job_rid[15:8] ^ job_rid[7:0];
    assign job_last = (job_step == job_free[7:0]);
    assign job_step_done = job_active & (((job_phase == JOB_WAIT) & info_valid & ~info_changed) | ((job_phase == JOB_WRITE) & write_grant));

    assign flush_start = init_done & ~flush_active & ~job_active & (|flush_pending);
    assign queue_pop = init_done & ~flush_active & ~job_active & ~(|flush_pending) & (queue_count != 3'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
            job_active <= 1'b0;
            job_itag <= 5'd0;
            job_rid <= 16'd0;
            job_region <= 31'd0;
            job_free <= 31'd0;
            job_step <= 8'd0;
            job_phase <= JOB_READ;
        end else begin
            if (queue_push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (flush_start) begin
                queue_head <= queue_tail + {1'b0, queue_push};
                queue_count <= 3'd0;
            end else if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
                queue_count <= queue_count + {2'd0, queue_push} - 3'd1;
            end else begin
                queue_count <= queue_count + {2'd0, queue_push};
            end

            if (queue_pop) begin
                job_active <= 1'b1;
                {job_itag, job_rid, job_region, job_free} <= queue_entry[queue_head * 83 +: 83];
                job_step <= 8'd0;
                job_phase <= JOB_READ;
            end else if (job_active) begin
                case (job_phase)
                    JOB_READ: begin
                        if (read_grant) begin
                            job_phase <= JOB_WAIT;
                        end
                    end
                    JOB_WAIT: begin
                        if (info_valid) begin
                            job_phase <= info_changed ? JOB_WRITE : JOB_READ;
                        end
                    end
                    default: begin
                        if (write_grant) begin
                            job_phase <= JOB_READ;
                        end
                    end
                endcase
                if (job_step_done) begin
                    job_step <= job_step + 8'd1;
                    if (job_last) begin
                        job_active <= 1'b0;
                    end
                end
            end
        end
    end

    // Full clears: after reset, and for invalidations that found the queue full
    wire flush_step;
    wire flush_end;

    assign flush_step = (flush_active | ~init_done) & clear_grant;
    assign flush_end = flush_step & (flush_set == 8'd255);

    always @(posedge clk) begin
        if (!rst_n) begin
            init_done <= 1'b0;
            flush_active <= 1'b0;
            flush_set <= 8'd0;
            flush_pending <= {NUM_ITAGS{1'b0}};
            flush_current <= {NUM_ITAGS{1'b0}};
        end else begin
            if (flush_end) begin
                init_done <= 1'b1;
            end
            if (flush_start) begin
                flush_active <= 1'b1;
            end else if (flush_end) begin
                flush_active <= 1'b0;
            end
            if (flush_step) begin
                flush_set <= flush_set + 8'd1;
            end
            // A flush that starts now has cleared no set yet, so it also covers the ITag started now
            if (flush_start) begin
                flush_current <= flush_pending | queued_itags | overflow_itag;
            end else if (flush_end) begin
                flush_current <= {NUM_ITAGS{1'b0}};
            end
            if (flush_start) begin
                flush_pending <= {NUM_ITAGS{1'b0}};
            end else begin
                flush_pending <= flush_pending | overflow_itag;
            end
        end
    end

    // Slot requests
    // An install whose response was checked before the invalidation may still write an old
    // line, so no set is read or cleared while one is under way.
    assign read_request = job_active & (job_phase == JOB_READ) & ~install_busy;
    assign write_request = job_active & (job_phase == JOB_WRITE);
    assign clear_request = (flush_active & ~install_busy) | ~init_done;
    assign release_lock = job_active & (job_phase == JOB_WAIT) & info_valid & ~info_changed;
    assign set = (flush_active | ~init_done) ? flush_set : job_set;

    assign match_rid = job_rid;
    assign match_region_high = job_region[30:8];
    assign match_region_mask = ~job_free[30:8];

    // Done reports, lowest ITag first: a byte pick, then a bit pick
    reg  [4:0]  done_itag;
    reg  [1:0]  done_group;
    reg  [7:0]  done_group_bits;
    reg  [31:0] done_wide;

    always @* begin
        done_wide = 32'd0;
        done_wide[NUM_ITAGS - 1:0] = done_pending;
        if (|done_wide[7:0]) begin
            done_group = 2'd0;
        end else if (|done_wide[15:8]) begin
            done_group = 2'd1;
        end else if (|done_wide[23:16]) begin
            done_group = 2'd2;
        end else begin
            done_group = 2'd3;
        end
        done_group_bits = done_wide[done_group * 8 +: 8];
        done_itag[4:3] = done_group;
        casez (done_group_bits)
            8'b???????1: done_itag[2:0] = 3'd0;
            8'b??????10: done_itag[2:0] = 3'd1;
            8'b?????100: done_itag[2:0] = 3'd2;
            8'b????1000: done_itag[2:0] = 3'd3;
            8'b???10000: done_itag[2:0] = 3'd4;
            8'b??100000: done_itag[2:0] = 3'd5;
            8'b?1000000: done_itag[2:0] = 3'd6;
            default: done_itag[2:0] = 3'd7;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            done_pending <= {NUM_ITAGS{1'b0}};
            sweep_done_valid <= 1'b0;
            sweep_done_itag <= 5'd0;
        end else begin
            done_pending <= (done_pending & ~({{(NUM_ITAGS - 1){1'b0}}, 1'b1} << done_itag) | (flush_end ? flush_current : {NUM_ITAGS{1'b0}})) | ((job_step_done & job_last) ? ({{(NUM_ITAGS - 1){1'b0}}, 1'b1} << job_itag) : {NUM_ITAGS{1'b0}});
            sweep_done_valid <= |done_pending;
            sweep_done_itag <= done_itag;
        end
    end

    assign sweep_busy = ~init_done | flush_active | job_active | (queue_count != 3'd0) | (|flush_pending) | (|done_pending) | sweep_done_valid;

endmodule
