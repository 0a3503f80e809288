// Lookup pipeline from slot arbitration to S3. Each cycle one user gets the cache slot:
// a TLP from ingress or the hold queue, a fill install read or write, or a sweep step.
// S1 addresses all twelve macros, S2 compares the tags, selects the page bits and makes
// the hold decision, and S3 presents the verdict to the hold queue, the fill unit and
// egress. A fill install or sweep is a read-modify-write, and the lock allows one at a time.

module ats_lookup #(
    parameter EGRESS_DEPTH = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         ats_enable,
    input  wire         inv_recent,

    input  wire         ingress_valid,
    input  wire [172:0] ingress_tlp,
    input  wire [6:0]   ingress_seq,
    input  wire [4:0]   ingress_kind,
    input  wire         ingress_urgent,
    output wire         ingress_pop,

    input  wire         replay_valid,
    input  wire [172:0] replay_tlp,
    input  wire [6:0]   replay_seq,
    input  wire [4:0]   replay_kind,
    input  wire [4:0]   replay_entry,
    input  wire         replay_blocked,
    input  wire         replay_flag,
    output wire         replay_grant,

    input  wire         install_read_request,
    input  wire         install_write_request,
    input  wire [7:0]   install_set,
    input  wire [2:0]   install_way,
    input  wire [15:0]  install_rid,
    input  wire         install_pasid_valid,
    input  wire [19:0]  install_pasid,
    input  wire [22:0]  install_region_high,
    output wire         install_read_grant,
    output wire         install_write_grant,
    output reg          install_info_valid,
    output reg  [7:0]   install_way_hit,
    output reg  [7:0]   install_way_valid,

    input  wire         sweep_read_request,
    input  wire         sweep_write_request,
    input  wire         sweep_clear_request,
    input  wire         sweep_release,
    input  wire [7:0]   sweep_set,
    output wire         sweep_read_grant,
    output wire         sweep_write_grant,
    output wire         sweep_clear_grant,
    output reg          sweep_info_valid,

    input  wire [2:0]   egress_count,

    output reg  [7:0]   s1_set,
    output reg          s1_tag_read,
    output reg          s1_line_read,
    output reg          s1_rmw_read,
    output reg  [3:0]   s1_tag_write,
    output reg  [1:0]   s1_write_mode,
    output reg  [7:0]   s1_line_write,

    output wire [15:0]  s2_rid,
    output wire         s2_pasid_valid,
    output wire [19:0]  s2_pasid,
    output wire [22:0]  s2_region_high,
    output wire [4:0]   s2_page,
    input  wire [7:0]   way_hit,
    input  wire [7:0]   way_valid,
    input  wire [3:0]   pair_perm_read,
    input  wire [3:0]   pair_perm_write,

    output wire [15:0]  overlap_rid,
    output wire [35:0]  overlap_page,
    input  wire         overlap_hit,

    output wire         search_valid,
    output wire [15:0]  search_oid,
    output wire         search_completion,
    input  wire         search_block,

    output wire         s3_valid,
    output reg          s3_primary,
    output reg  [4:0]   s3_entry,
    output reg  [172:0] s3_tlp,
    output reg  [6:0]   s3_seq,
    output reg  [4:0]   s3_kind,
    output wire         s3_hold,
    output wire         s3_need_fill,
    output wire         s3_fill_wanted,
    output wire         s3_looked_up,
    output wire         s3_ur,
    output wire         hit_event,
    output wire         miss_event,
    output wire [15:0]  s3_rid,
    output wire         s3_pasid_valid,
    output wire [19:0]  s3_pasid,
    output wire [30:0]  s3_region,
    output wire [4:0]   s3_page,
    output wire         s3_write,
    output wire         s3_atomic,
    input  wire         line_match,
    input  wire         line_perm,
    output wire [1:0]   stage_primaries
);

    localparam OP_NONE          = 3'd0;
    localparam OP_TLP           = 3'd1;
    localparam OP_INSTALL_READ  = 3'd2;
    localparam OP_SWEEP_READ    = 3'd3;
    localparam OP_INSTALL_WRITE = 3'd4;
    localparam OP_SWEEP_WRITE   = 3'd5;
    localparam OP_CLEAR         = 3'd6;

    localparam WRITE_SWEEP = 2'd2;
    localparam WRITE_CLEAR = 2'd3;

    localparam KIND_TRANSLATED = 4;
    localparam KIND_WRITE      = 3;
    localparam KIND_COMPLETION = 1;
    localparam KIND_INV_CPL    = 0;

    reg [2:0] s1_op;
    reg [2:0] s2_op;
    reg [2:0] s3_op;

    // Slot credits toward the egress buffer
    wire       s1_is_tlp;
    wire       s2_is_tlp;
    wire       s3_is_tlp;
    wire [3:0] credits_used;
    wire       credit_ok;

    assign s1_is_tlp = (s1_op == OP_TLP);
    assign s2_is_tlp = (s2_op == OP_TLP);
    assign s3_is_tlp = (s3_op == OP_TLP);
    assign credits_used = {1'b0, egress_count} + {3'b000, s1_is_tlp} + {3'b000, s2_is_tlp} + {3'b000, s3_is_tlp};
    assign credit_ok = (credits_used < EGRESS_DEPTH);

    // Slot arbitration
    wire ingress_request;
    wire replay_request;
    wire others_may_take;
    wire rmw_write_request;
    wire grant_rmw_write;
    wire grant_install_read;
    wire grant_replay;
    wire grant_ingress;
    wire slot_idle;
    wire grant_sweep_read;
    wire grant_sweep_clear;
    wire grant_tlp;
    wire sweep_step_request;
    wire sweep_due;
    wire sweep_take;
    reg  [4:0] sweep_wait;
    reg  lock;

    assign ingress_request = ingress_valid & credit_ok;
    assign replay_request = replay_valid & credit_ok;
    assign others_may_take = ~ingress_request | ~ingress_urgent;
    assign rmw_write_request = install_write_request | sweep_write_request;

    // A sweep or clear step that has waited 31 cycles for an idle slot takes the slot as
    // an install read would, ahead of installs and replays, so that an invalidation retires
    // while ingress offers a TLP in every cycle
    assign sweep_step_request = (sweep_read_request | sweep_clear_request) & ~lock;
    assign sweep_due = (sweep_wait == 5'd31);
    assign sweep_take = sweep_step_request & sweep_due & others_may_take & ~rmw_write_request;

    assign grant_rmw_write = rmw_write_request & others_may_take;
    assign grant_install_read = install_read_request & ~lock & others_may_take & ~sweep_take;
    assign grant_replay = replay_request & others_may_take & ~grant_rmw_write & ~grant_install_read & ~sweep_take;
    assign grant_ingress = ingress_request & ~grant_rmw_write & ~grant_install_read & ~grant_replay & ~sweep_take;
    assign slot_idle = ~ingress_request & ~replay_request & ~rmw_write_request & ~(install_read_request & ~lock);
    assign grant_sweep_read = sweep_read_request & ~lock & (slot_idle | sweep_take);
    assign grant_sweep_clear = sweep_clear_request & ~lock & (slot_idle | sweep_take);

    // Wait of the sweep's next step. It holds while an install keeps the step's request
    // down, so that installs in a row cannot restart it.
    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_wait <= 5'd0;
        end else if (grant_sweep_read | grant_sweep_clear) begin
            sweep_wait <= 5'd0;
        end else if ((sweep_read_request | sweep_clear_request) & ~sweep_due) begin
            sweep_wait <= sweep_wait + 5'd1;
        end
    end

    assign grant_tlp = grant_replay | grant_ingress;

    assign ingress_pop = grant_ingress;
    assign replay_grant = grant_replay;
    assign install_read_grant = grant_install_read;
    assign install_write_grant = grant_rmw_write & install_write_request;
    assign sweep_read_grant = grant_sweep_read;
    assign sweep_write_grant = grant_rmw_write & sweep_write_request;
    assign sweep_clear_grant = grant_sweep_clear;

    // Read-modify-write lock, from the read slot to the write slot
    always @(posedge clk) begin
        if (!rst_n) begin
            lock <= 1'b0;
        end else if (grant_install_read | grant_sweep_read) begin
            lock <= 1'b1;
        end else if (grant_rmw_write | sweep_release) begin
            lock <= 1'b0;
        end
    end

    // Winning TLP and its set index
    wire [172:0] slot_tlp;
    wire [6:0]   slot_seq;
    wire [4:0]   slot_kind;
    wire [127:0] slot_hdr;
    wire [7:0]   slot_region_low;
    wire [7:0]   slot_tlp_set;
    reg  [7:0]   slot_set;

    assign slot_tlp = grant_replay ? replay_tlp : ingress_tlp;
    assign slot_seq = grant_replay ? replay_seq : ingress_seq;
    assign slot_kind = grant_replay ? replay_kind : ingress_kind;
    assign slot_hdr = slot_tlp[172:45];
    assign slot_region_low = slot_hdr[125] ? slot_hdr[24:17] : slot_hdr[56:49];
    assign slot_tlp_set = slot_region_low ^ slot_hdr[95:88] ^ slot_hdr[87:80];

    always @* begin
        if (grant_tlp) begin
            slot_set = slot_tlp_set;
        end else if (grant_install_read | install_write_grant) begin
            slot_set = install_set;
        end else begin
            slot_set = sweep_set;
        end
    end

    // S1 control
    reg s1_primary;
    reg [4:0] s1_entry;
    reg s1_blocked;
    reg s1_flag;

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_op <= OP_NONE;
            s1_set <= 8'd0;
            s1_tag_read <= 1'b0;
            s1_line_read <= 1'b0;
            s1_rmw_read <= 1'b0;
            s1_tag_write <= 4'd0;
            s1_write_mode <= 2'd0;
            s1_line_write <= 8'd0;
            s1_primary <= 1'b0;
            s1_entry <= 5'd0;
            s1_blocked <= 1'b0;
            s1_flag <= 1'b0;
        end else begin
            if (grant_tlp) begin
                s1_op <= OP_TLP;
            end else if (grant_install_read) begin
                s1_op <= OP_INSTALL_READ;
            end else if (grant_sweep_read) begin
                s1_op <= OP_SWEEP_READ;
            end else if (install_write_grant) begin
                s1_op <= OP_INSTALL_WRITE;
            end else if (sweep_write_grant) begin
                s1_op <= OP_SWEEP_WRITE;
            end else if (grant_sweep_clear) begin
                s1_op <= OP_CLEAR;
            end else begin
                s1_op <= OP_NONE;
            end
            s1_set <= slot_set;
            s1_tag_read <= (grant_tlp & slot_kind[KIND_TRANSLATED]) | grant_install_read | grant_sweep_read;
            s1_line_read <= grant_tlp & slot_kind[KIND_TRANSLATED];
            s1_rmw_read <= grant_install_read | grant_sweep_read;
            if (install_write_grant) begin
                s1_tag_write <= 4'b0001 << install_way[2:1];
                s1_write_mode <= {1'b0, install_way[0]};
                s1_line_write <= 8'b00000001 << install_way;
            end else if (sweep_write_grant) begin
                s1_tag_write <= 4'b1111;
                s1_write_mode <= WRITE_SWEEP;
                s1_line_write <= 8'd0;
            end else if (grant_sweep_clear) begin
                s1_tag_write <= 4'b1111;
                s1_write_mode <= WRITE_CLEAR;
                s1_line_write <= 8'd0;
            end else begin
                s1_tag_write <= 4'd0;
                s1_write_mode <= 2'd0;
                s1_line_write <= 8'd0;
            end
            s1_primary <= grant_ingress;
            s1_entry <= replay_entry;
            s1_blocked <= grant_replay & replay_blocked;
            s1_flag <= ~grant_replay | replay_flag | inv_recent;
        end
    end

    // S1 data
    reg  [172:0] s1_tlp;
    reg  [6:0]   s1_seq;
    reg  [4:0]   s1_kind;
    wire         s1_data_clk;

    ats_clock_gate u_s1_gate (
        .clk         (clk),
        .enable      (grant_tlp | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (s1_data_clk)
    );

    always @(posedge s1_data_clk) begin
        if (!rst_n) begin
            s1_tlp <= 173'd0;
            s1_seq <= 7'd0;
            s1_kind <= 5'd0;
        end else begin
            s1_tlp <= slot_tlp;
            s1_seq <= slot_seq;
            s1_kind <= slot_kind;
        end
    end

    // S2 control and data
    reg          s2_primary;
    reg  [4:0]   s2_entry;
    reg          s2_blocked;
    reg          s2_flag;
    reg  [172:0] s2_tlp;
    reg  [6:0]   s2_seq;
    reg  [4:0]   s2_kind;
    reg  [35:0]  s2_address_page;
    reg          s2_address_ok;
    wire         s2_data_clk;
    wire [127:0] s1_hdr;

    // The page of the address is resolved in S1, off the S2 compare path
    assign s1_hdr = s1_tlp[172:45];

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_op <= OP_NONE;
            s2_primary <= 1'b0;
            s2_entry <= 5'd0;
            s2_blocked <= 1'b0;
            s2_flag <= 1'b0;
        end else begin
            s2_op <= s1_op;
            s2_primary <= s1_primary;
            s2_entry <= s1_entry;
            s2_blocked <= s1_blocked;
            s2_flag <= s1_flag | inv_recent;
        end
    end

    ats_clock_gate u_s2_gate (
        .clk         (clk),
        .enable      (s1_is_tlp | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (s2_data_clk)
    );

    always @(posedge s2_data_clk) begin
        if (!rst_n) begin
            s2_tlp <= 173'd0;
            s2_seq <= 7'd0;
            s2_kind <= 5'd0;
            s2_address_page <= 36'd0;
            s2_address_ok <= 1'b0;
        end else begin
            s2_tlp <= s1_tlp;
            s2_seq <= s1_seq;
            s2_kind <= s1_kind;
            s2_address_page <= s1_hdr[125] ? s1_hdr[47:12] : {16'd0, s1_hdr[63:44]};
            s2_address_ok <= ~s1_hdr[125] | (s1_hdr[63:48] == 16'd0);
        end
    end

    // S2 key
    wire [127:0] s2_hdr;
    wire         s2_tlp_pasid_valid;
    wire         s2_install;

    assign s2_hdr = s2_tlp[172:45];
    assign s2_tlp_pasid_valid = s2_tlp[12];
    assign s2_install = (s2_op == OP_INSTALL_READ);

    assign s2_rid = s2_install ? install_rid : s2_hdr[95:80];
    assign s2_pasid_valid = s2_install ? install_pasid_valid : s2_tlp_pasid_valid;
    assign s2_pasid = s2_install ? install_pasid : (s2_tlp[32:13] & {20{s2_tlp_pasid_valid}});
    assign s2_region_high = s2_install ? install_region_high : s2_address_page[35:13];
    assign s2_page = s2_address_page[4:0];

    assign overlap_rid = s2_hdr[95:80];
    assign overlap_page = s2_address_page;

    assign search_valid = s2_is_tlp & s2_primary & ~s2_kind[KIND_INV_CPL];
    assign search_oid = s2_hdr[95:80];
    assign search_completion = s2_kind[KIND_COMPLETION];

    // S2 verdict and hold decision
    wire s2_hit;
    wire s2_atomic;
    wire s2_perm;
    wire s2_lookup;
    wire s2_fresh;
    wire s2_own_hold;
    wire s2_order_hold;
    wire s2_hold;
    wire s2_ur;

    assign s2_hit = |way_hit;
    // An AtomicOp (Type 011xx) reads and writes its page, so it needs both bits
    assign s2_atomic = s2_kind[KIND_WRITE] & (s2_hdr[124:122] == 3'b011);
    assign s2_perm = s2_kind[KIND_WRITE] ? (|pair_perm_write & (~s2_atomic | |pair_perm_read)) : |pair_perm_read;
    assign s2_lookup = s2_kind[KIND_TRANSLATED] & ats_enable & s2_address_ok;
    assign s2_fresh = ~s2_kind[KIND_WRITE] | ~overlap_hit | (~s2_primary & ~(s2_flag | inv_recent));
    assign s2_own_hold = s2_lookup & ~(s2_hit & s2_fresh);
    assign s2_order_hold = s2_primary ? search_block : s2_blocked;
    assign s2_hold = ~s2_kind[KIND_INV_CPL] & (s2_own_hold | s2_order_hold);
    assign s2_ur = s2_kind[KIND_TRANSLATED] & ~(ats_enable & s2_address_ok & s2_perm);

    // S3
    reg  s3_order_hold;
    reg  s3_held;
    reg  s3_fill;
    reg  s3_denied;
    reg  s3_lookup;
    reg  s3_hit;
    wire s3_data_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            s3_op <= OP_NONE;
            s3_primary <= 1'b0;
            s3_entry <= 5'd0;
            s3_held <= 1'b0;
            s3_order_hold <= 1'b0;
            s3_fill <= 1'b0;
            s3_denied <= 1'b0;
            s3_lookup <= 1'b0;
            s3_hit <= 1'b0;
            install_info_valid <= 1'b0;
            install_way_hit <= 8'd0;
            install_way_valid <= 8'd0;
            sweep_info_valid <= 1'b0;
        end else begin
            s3_op <= s2_op;
            s3_primary <= s2_primary;
            s3_entry <= s2_entry;
            s3_held <= s2_is_tlp & s2_hold;
            s3_order_hold <= s2_order_hold;
            s3_fill <= s2_is_tlp & s2_own_hold;
            s3_denied <= s2_ur;
            s3_lookup <= s2_is_tlp & s2_lookup;
            s3_hit <= s2_hit;
            install_info_valid <= s2_install;
            install_way_hit <= way_hit;
            install_way_valid <= way_valid;
            sweep_info_valid <= (s2_op == OP_SWEEP_READ);
        end
    end

    ats_clock_gate u_s3_gate (
        .clk         (clk),
        .enable      (s2_is_tlp | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (s3_data_clk)
    );

    always @(posedge s3_data_clk) begin
        if (!rst_n) begin
            s3_tlp <= 173'd0;
            s3_seq <= 7'd0;
            s3_kind <= 5'd0;
        end else begin
            s3_tlp <= s2_tlp;
            s3_seq <= s2_seq;
            s3_kind <= s2_kind;
        end
    end

    assign s3_valid = s3_is_tlp;

    // A request that missed only because its fill is being installed takes the verdict from the
    // line in the fill buffer, so it leaves as a hit would
    assign s3_fill_wanted = s3_fill;
    assign s3_looked_up = s3_lookup;
    assign s3_need_fill = s3_fill & ~line_match;
    assign s3_hold = s3_held & ~(line_match & ~s3_order_hold);
    assign s3_ur = line_match ? ~line_perm : s3_denied;
    assign hit_event = s3_is_tlp & s3_primary & s3_lookup & (s3_hit | line_match);
    assign miss_event = s3_is_tlp & s3_primary & s3_lookup & ~s3_hit & ~line_match;

    // S3 key for the fill unit
    wire [127:0] s3_hdr;
    wire [35:0]  s3_address_page;

    assign s3_hdr = s3_tlp[172:45];
    assign s3_address_page = s3_hdr[125] ? s3_hdr[47:12] : {16'd0, s3_hdr[63:44]};
    assign s3_rid = s3_hdr[95:80];
    assign s3_pasid_valid = s3_tlp[12];
    assign s3_pasid = s3_tlp[32:13] & {20{s3_tlp[12]}};
    assign s3_region = s3_address_page[35:5];
    assign s3_page = s3_address_page[4:0];
    assign s3_write = s3_kind[KIND_WRITE];
    assign s3_atomic = s3_kind[KIND_WRITE] & (s3_hdr[124:122] == 3'b011);

    // Ingress TLPs between the skid and the hold queue
    assign stage_primaries = {1'b0, s1_is_tlp & s1_primary} + {1'b0, s2_is_tlp & s2_primary} + {1'b0, s3_is_tlp & s3_primary};

endmodule
