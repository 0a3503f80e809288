// Hold queue: 32 entries whose TLPs sit in four 32x46 register files and whose state sits
// in flops. An entry waits on its fill, on a free MSHR, or on the older entries of its
// ordering ID that PCIe ordering puts ahead of it. Each entry keeps pointers to the youngest
// older posted entry and, for a completion, the youngest older completion, so it is released
// only after those have left. Replays are picked round robin, read from the register files
// one cycle ahead and offered to the slot arbiter.

module ats_hold_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         inv_recent,
    input  wire         ats_enable,

    input  wire         search_valid,
    input  wire [15:0]  search_oid,
    input  wire         search_completion,
    output wire         search_block,

    input  wire         s3_valid,
    input  wire         s3_primary,
    input  wire         s3_hold,
    input  wire [4:0]   s3_entry,
    input  wire [172:0] s3_tlp,
    input  wire [6:0]   s3_seq,
    input  wire [4:0]   s3_kind,
    input  wire         s3_need_fill,
    input  wire         s3_looked_up,
    input  wire         fill_attach,
    input  wire [2:0]   fill_mshr,

    input  wire         install_done,
    input  wire [2:0]   install_mshr,
    input  wire         install_flag,

    input  wire         mshr_free,
    output wire         mshr_reserved,

    output wire         replay_valid,
    output wire [172:0] replay_tlp,
    output wire [6:0]   replay_seq,
    output wire [4:0]   replay_kind,
    output wire [4:0]   replay_entry,
    output wire         replay_blocked,
    output wire         replay_flag,
    input  wire         replay_grant,

    output reg  [5:0]   free_count,
    output wire [5:0]   busy_count
);

    localparam STATE_READY    = 2'd0;
    localparam STATE_ATTACHED = 2'd1;
    localparam STATE_WAIT     = 2'd2;

    localparam KIND_POSTED     = 2;
    localparam KIND_COMPLETION = 1;

    // Lowest set bit of 32, as a byte pick and then a bit pick to keep the depth low
    function [4:0] lowest_set;
        input [31:0] bits;
        reg   [1:0]  group;
        reg   [7:0]  group_bits;
        begin
            if (|bits[7:0]) begin
                group = 2'd0;
            end else if (|bits[15:8]) begin
                group = 2'd1;
            end else if (|bits[23:16]) begin
                group = 2'd2;
            end else begin
                group = 2'd3;
            end
            group_bits = bits[group * 8 +: 8];
            lowest_set[4:3] = group;
            casez (group_bits)
                8'b???????1: lowest_set[2:0] = 3'd0;
                8'b??????10: lowest_set[2:0] = 3'd1;
                8'b?????100: lowest_set[2:0] = 3'd2;
                8'b????1000: lowest_set[2:0] = 3'd3;
                8'b???10000: lowest_set[2:0] = 3'd4;
                8'b??100000: lowest_set[2:0] = 3'd5;
                8'b?1000000: lowest_set[2:0] = 3'd6;
                default: lowest_set[2:0] = 3'd7;
            endcase
        end
    endfunction

    // Index of a one-hot vector
    function [4:0] one_hot_index;
        input [31:0] bits;
        integer      position;
        begin
            one_hot_index = 5'd0;
            for (position = 0; position < 32; position = position + 1) begin
                one_hot_index = one_hot_index | ({5{bits[position]}} & position[4:0]);
            end
        end
    endfunction

    // Entry state, flattened
    wire [31:0]  entry_valid;
    wire [31:0]  entry_busy;
    wire [31:0]  entry_flag;
    wire [31:0]  entry_blocked;
    wire [31:0]  entry_tail_posted;
    wire [31:0]  entry_tail_completion;
    wire [31:0]  entry_ready;
    wire [31:0]  entry_waiting;
    wire [511:0] entry_oid;

    wire [15:0] s3_oid;
    wire        s3_posted;
    wire        s3_completion;

    assign s3_oid = s3_tlp[140:125];
    assign s3_posted = s3_kind[KIND_POSTED];
    assign s3_completion = s3_kind[KIND_COMPLETION];

    // S2 search for held posted requests and completions of the same ordering ID
    wire [31:0] match_posted;
    wire [31:0] match_completion;
    wire        bypass_posted;
    wire        bypass_completion;
    wire        s3_oid_match;

    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : g_match
            wire oid_equal;
            assign oid_equal = (entry_oid[index * 16 +: 16] == search_oid);
            assign match_posted[index] = search_valid & entry_valid[index] & entry_tail_posted[index] & oid_equal;
            assign match_completion[index] = search_valid & search_completion & entry_valid[index] & entry_tail_completion[index] & oid_equal;
        end
    endgenerate

    // The TLP in S3 is written this cycle and is not among the entries yet
    assign s3_oid_match = search_valid & s3_valid & s3_primary & s3_hold & (s3_oid == search_oid);
    assign bypass_posted = s3_oid_match & s3_posted;
    assign bypass_completion = s3_oid_match & s3_completion & search_completion;

    assign search_block = (|match_posted) | (|match_completion) | bypass_posted | bypass_completion;

    reg [31:0] match_posted_q;
    reg [31:0] match_completion_q;
    reg        bypass_posted_q;
    reg        bypass_completion_q;
    reg [4:0]  last_allocation;

    always @(posedge clk) begin
        if (!rst_n) begin
            match_posted_q <= 32'd0;
            match_completion_q <= 32'd0;
            bypass_posted_q <= 1'b0;
            bypass_completion_q <= 1'b0;
        end else begin
            match_posted_q <= match_posted;
            match_completion_q <= match_completion;
            bypass_posted_q <= bypass_posted;
            bypass_completion_q <= bypass_completion;
        end
    end

    // Allocation in S3, into the lowest free entry found a cycle ahead
    reg  [4:0]  allocation_entry;
    wire        allocate;
    wire        requeue;
    wire        release_entry;
    wire [1:0]  hold_state;
    wire        hold_flag;
    wire [31:0] valid_next;

    assign allocate = s3_valid & s3_primary & s3_hold;
    assign requeue = s3_valid & ~s3_primary & s3_hold;
    assign release_entry = s3_valid & ~s3_primary & ~s3_hold;
    assign valid_next = (entry_valid | ({31'd0, allocate} << allocation_entry)) & ~({31'd0, release_entry} << s3_entry);

    always @(posedge clk) begin
        if (!rst_n) begin
            allocation_entry <= 5'd0;
        end else begin
            allocation_entry <= lowest_set(~valid_next);
        end
    end

    // A request whose MSHR is written this cycle finds none to attach to and waits for a free one
    assign hold_state = ~s3_need_fill ? STATE_READY : (fill_attach ? STATE_ATTACHED : STATE_WAIT);
    assign hold_flag = s3_need_fill | ~s3_looked_up | inv_recent;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_allocation <= 5'd0;
        end else if (allocate) begin
            last_allocation <= allocation_entry;
        end
    end

    // Order pointers of a new entry
    wire [31:0] older_posted;
    wire [31:0] older_completion;
    wire [4:0]  older_posted_entry;
    wire [4:0]  older_completion_entry;
    wire        wait_posted_new;
    wire        wait_completion_new;
    wire [4:0]  wait_posted_entry_new;
    wire [4:0]  wait_completion_entry_new;

    assign older_posted = match_posted_q & entry_valid;
    assign older_completion = match_completion_q & entry_valid;

    assign older_posted_entry = one_hot_index(older_posted);
    assign older_completion_entry = one_hot_index(older_completion);

    assign wait_posted_new = bypass_posted_q | (|older_posted);
    assign wait_completion_new = bypass_completion_q | (|older_completion);
    assign wait_posted_entry_new = bypass_posted_q ? last_allocation : older_posted_entry;
    assign wait_completion_entry_new = bypass_completion_q ? last_allocation : older_completion_entry;

    // Replay head, read from the register files one cycle ahead
    reg        select_valid;
    reg  [4:0] select_entry;
    reg        head_valid;
    reg  [4:0] head_entry;
    reg  [4:0] round_robin;
    wire       load_head;

    assign load_head = select_valid & (~head_valid | replay_grant);

    // Entries
    generate
        for (index = 0; index < 32; index = index + 1) begin : g_entry
            reg        valid_q;
            reg        busy_q;
            reg        flag_q;
            reg [1:0]  state_q;
            reg [2:0]  mshr_q;
            reg        wait_posted_q;
            reg [4:0]  wait_posted_entry_q;
            reg        wait_completion_q;
            reg [4:0]  wait_completion_entry_q;
            reg        tail_posted_q;
            reg        tail_completion_q;
            reg [15:0] oid_q;
            wire       allocate_here;
            wire       requeue_here;
            wire       release_here;
            wire       wake_here;
            wire       oid_clk;

            assign allocate_here = allocate & (allocation_entry == index);
            assign requeue_here = requeue & (s3_entry == index);
            assign release_here = release_entry & (s3_entry == index);
            assign wake_here = install_done & valid_q & (state_q == STATE_ATTACHED) & (mshr_q == install_mshr);

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid_q <= 1'b0;
                    busy_q <= 1'b0;
                    flag_q <= 1'b0;
                    state_q <= STATE_READY;
                    mshr_q <= 3'd0;
                    wait_posted_q <= 1'b0;
                    wait_posted_entry_q <= 5'd0;
                    wait_completion_q <= 1'b0;
                    wait_completion_entry_q <= 5'd0;
                    tail_posted_q <= 1'b0;
                    tail_completion_q <= 1'b0;
                end else begin
                    // Life
                    if (allocate_here) begin
                        valid_q <= 1'b1;
                    end else if (release_here) begin
                        valid_q <= 1'b0;
                    end

                    // Replay in flight
                    if (replay_grant && (head_entry == index)) begin
                        busy_q <= 1'b1;
                    end else if (requeue_here | release_here) begin
                        busy_q <= 1'b0;
                    end

                    // Verdict source
                    if (allocate_here | requeue_here) begin
                        state_q <= hold_state;
                        mshr_q <= fill_mshr;
                    end else if (wake_here) begin
                        state_q <= STATE_READY;
                    end

                    // An invalidation may have started since the line in the cache was fresh. The flag clears
                    // only on a pass that looked the line up and found it fresh, or on the install of its fill.
                    if (allocate_here | requeue_here) begin
                        flag_q <= hold_flag;
                    end else if (wake_here) begin
                        flag_q <= install_flag;
                    end else begin
                        flag_q <= flag_q | inv_recent;
                    end

                    // Order pointers
                    if (allocate_here) begin
                        wait_posted_q <= wait_posted_new;
                        wait_posted_entry_q <= wait_posted_entry_new;
                        wait_completion_q <= wait_completion_new & s3_completion;
                        wait_completion_entry_q <= wait_completion_entry_new;
                    end else begin
                        if (release_entry && (wait_posted_entry_q == s3_entry)) begin
                            wait_posted_q <= 1'b0;
                        end
                        if (release_entry && (wait_completion_entry_q == s3_entry)) begin
                            wait_completion_q <= 1'b0;
                        end
                    end

                    // Youngest held posted request and completion of the ordering ID
                    if (allocate_here) begin
                        tail_posted_q <= s3_posted;
                        tail_completion_q <= s3_completion;
                    end else if (release_here) begin
                        tail_posted_q <= 1'b0;
                        tail_completion_q <= 1'b0;
                    end else begin
                        if (allocate & s3_posted & (older_posted[index] | (bypass_posted_q & (last_allocation == index)))) begin
                            tail_posted_q <= 1'b0;
                        end
                        if (allocate & s3_completion & (older_completion[index] | (bypass_completion_q & (last_allocation == index)))) begin
                            tail_completion_q <= 1'b0;
                        end
                    end
                end
            end

            ats_clock_gate u_oid_gate (
                .clk         (clk),
                .enable      (allocate_here | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (oid_clk)
            );

            always @(posedge oid_clk) begin
                if (!rst_n) begin
                    oid_q <= 16'd0;
                end else begin
                    oid_q <= s3_oid;
                end
            end

            assign entry_valid[index] = valid_q;
            assign entry_busy[index] = busy_q;
            assign entry_flag[index] = flag_q;
            assign entry_blocked[index] = wait_posted_q | wait_completion_q;
            assign entry_tail_posted[index] = tail_posted_q;
            assign entry_tail_completion[index] = tail_completion_q;
            assign entry_ready[index] = (state_q == STATE_READY);
            assign entry_waiting[index] = valid_q & (state_q == STATE_WAIT);
            assign entry_oid[index * 16 +: 16] = oid_q;
        end
    endgenerate

    assign mshr_reserved = |entry_waiting;

    // Replay pick: ready and unblocked, or waiting for an MSHR while one is free (or while
    // ATS is disabled, which denies it without a fill)
    wire [31:0] eligible;
    wire [31:0] excluded;
    wire [31:0] candidates;
    wire [31:0] candidates_ahead;
    wire [4:0]  pick_entry;
    wire [4:0]  pick_ahead_entry;
    wire        pick_valid;

    assign eligible = entry_valid & ~entry_busy & ((entry_ready & ~entry_blocked) | (entry_waiting & {32{mshr_free | ~ats_enable}}));
    assign excluded = ({32{head_valid}} & (32'd1 << head_entry)) | ({32{load_head}} & (32'd1 << select_entry));
    assign candidates = eligible & ~excluded;
    assign candidates_ahead = candidates & (32'hFFFF_FFFF << round_robin);
    assign pick_valid = |candidates;

    assign pick_entry = lowest_set(candidates);
    assign pick_ahead_entry = lowest_set(candidates_ahead);

    always @(posedge clk) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_entry <= 5'd0;
            head_valid <= 1'b0;
            head_entry <= 5'd0;
            round_robin <= 5'd0;
        end else begin
            select_valid <= pick_valid;
            select_entry <= (|candidates_ahead) ? pick_ahead_entry : pick_entry;
            if (load_head) begin
                head_valid <= 1'b1;
                head_entry <= select_entry;
                round_robin <= select_entry + 5'd1;
            end else if (replay_grant) begin
                head_valid <= 1'b0;
            end
        end
    end

    // Register files
    wire         read_enable;
    wire [4:0]   read_address;
    wire [183:0] read_data;
    wire [183:0] write_data;

    assign read_enable = load_head | (head_valid & ~replay_grant);
    assign read_address = load_head ? select_entry : head_entry;
    assign write_data = {s3_tlp, s3_seq, s3_kind[4:1]};

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            ats_rf_32x46 u_rf (
                .clk           (clk),
                .scan_en       (scan_en),
                .read_enable   (read_enable),
                .read_address  (read_address),
                .read_data     (read_data[bank * 46 +: 46]),
                .write_enable  (allocate),
                .write_address (allocation_entry),
                .write_data    (write_data[bank * 46 +: 46])
            );
        end
    endgenerate

    assign replay_valid = head_valid;
    assign replay_tlp = read_data[183:11];
    assign replay_seq = read_data[10:4];
    assign replay_kind = {read_data[3:0], 1'b0};
    assign replay_entry = head_entry;
    assign replay_blocked = entry_blocked[head_entry];
    assign replay_flag = entry_flag[head_entry];

    // Occupancy
    always @(posedge clk) begin
        if (!rst_n) begin
            free_count <= 6'd32;
        end else if (allocate) begin
            free_count <= free_count - 6'd1;
        end else if (release_entry) begin
            free_count <= free_count + 6'd1;
        end
    end

    assign busy_count = 6'd32 - free_count;

endmodule
