// PCIe ATS translated-request checker with device-TLB invalidation tracking

module ats_checker #(
    parameter NUM_ITAGS = 32
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         tl_rx_valid,
    output wire         tl_rx_ready,
    input  wire [127:0] tl_rx_hdr,
    input  wire [31:0]  tl_rx_prefix,
    input  wire         tl_rx_prefix_valid,
    input  wire [11:0]  tl_rx_handle,

    output wire         tl_tx_valid,
    input  wire         tl_tx_ready,
    output wire [127:0] tl_tx_hdr,
    output wire [31:0]  tl_tx_prefix,
    output wire         tl_tx_prefix_valid,
    output wire [63:0]  tl_tx_data,

    output wire         mmu_eg_valid,
    input  wire         mmu_eg_ready,
    output wire [127:0] mmu_eg_hdr,
    output wire [31:0]  mmu_eg_prefix,
    output wire         mmu_eg_prefix_valid,
    output wire [11:0]  mmu_eg_handle,
    output wire         mmu_eg_ur,

    input  wire         mmu_desc_valid,
    output wire         mmu_desc_ready,
    input  wire [127:0] mmu_desc,

    output wire         mmu_done_valid,
    input  wire         mmu_done_ready,
    output wire [7:0]   mmu_done_id,
    output wire         mmu_done_status,

    output wire         mmu_fill_req_valid,
    input  wire         mmu_fill_req_ready,
    output wire [2:0]   mmu_fill_req_tag,
    output wire [15:0]  mmu_fill_req_rid,
    output wire         mmu_fill_req_pasid_valid,
    output wire [19:0]  mmu_fill_req_pasid,
    output wire [30:0]  mmu_fill_req_region,

    input  wire         mmu_fill_rsp_valid,
    output wire         mmu_fill_rsp_ready,
    input  wire [2:0]   mmu_fill_rsp_tag,
    input  wire [15:0]  mmu_fill_rsp_rid,
    input  wire         mmu_fill_rsp_pasid_valid,
    input  wire [19:0]  mmu_fill_rsp_pasid,
    input  wire [30:0]  mmu_fill_rsp_region,
    input  wire [63:0]  mmu_fill_rsp_perm,
    input  wire         mmu_fill_rsp_poison,

    input  wire         reg_req,
    output wire         reg_ack,
    input  wire         reg_write,
    input  wire [5:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire [31:0]  reg_rdata,

    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // Chains are stitched after placement
    assign scan_out = 8'd0;

    // Configuration
    wire        ats_enable;
    wire [15:0] rc_id;
    wire [3:0]  timeout_ticks;
    wire [23:0] timeout_period;
    wire        timeout_restart;

    // Drain tracking
    wire       accept;
    wire [6:0] seq_next;
    wire [6:0] seq_oldest;
    wire       seq_empty;
    wire       left_valid;
    wire [6:0] left_seq;

    // Invalidation start and sweep
    wire        inv_start_valid;
    wire [4:0]  inv_start_itag;
    wire [15:0] inv_start_rid;
    wire [35:0] inv_start_paddr;
    wire        inv_start_ps;
    wire        inv_recent;
    wire        inv_decoded;
    wire [15:0] inv_rid;
    wire [30:0] inv_region;
    wire [30:0] inv_region_mask;
    wire        init_done;
    wire        sweep_busy;
    wire        sweep_done_valid;
    wire [4:0]  sweep_done_itag;
    wire [15:0] sweep_rid;
    wire [22:0] sweep_region_high;
    wire [22:0] sweep_region_mask;

    // Ingress head
    wire         ingress_valid;
    wire [172:0] ingress_tlp;
    wire [6:0]   ingress_seq;
    wire [4:0]   ingress_kind;
    wire         ingress_urgent;
    wire         ingress_pop;

    // Replay head
    wire         replay_valid;
    wire [172:0] replay_tlp;
    wire [6:0]   replay_seq;
    wire [4:0]   replay_kind;
    wire [4:0]   replay_entry;
    wire         replay_blocked;
    wire         replay_flag;
    wire         replay_grant;

    // Install and sweep slots
    wire         install_read_request;
    wire         install_write_request;
    wire [7:0]   install_set;
    wire [2:0]   install_way;
    wire [15:0]  install_rid;
    wire         install_pasid_valid;
    wire [19:0]  install_pasid;
    wire [22:0]  install_region_high;
    wire [63:0]  install_tag;
    wire [63:0]  install_line;
    wire         install_busy;
    wire         install_flag;
    wire         install_read_grant;
    wire         install_write_grant;
    wire         install_info_valid;
    wire [7:0]   install_way_hit;
    wire [7:0]   install_way_valid;
    wire         install_done;
    wire [2:0]   install_mshr;
    wire         sweep_read_request;
    wire         sweep_write_request;
    wire         sweep_clear_request;
    wire         sweep_release;
    wire [7:0]   sweep_set;
    wire         sweep_read_grant;
    wire         sweep_write_grant;
    wire         sweep_clear_grant;
    wire         sweep_info_valid;

    // Cache bank
    wire [7:0]  s1_set;
    wire        s1_tag_read;
    wire        s1_line_read;
    wire        s1_rmw_read;
    wire [3:0]  s1_tag_write;
    wire [1:0]  s1_write_mode;
    wire [7:0]  s1_line_write;
    wire [15:0] s2_rid;
    wire        s2_pasid_valid;
    wire [19:0] s2_pasid;
    wire [22:0] s2_region_high;
    wire [4:0]  s2_page;
    wire [7:0]  way_hit;
    wire [7:0]  way_valid;
    wire [3:0]  pair_perm_read;
    wire [3:0]  pair_perm_write;
    wire [3:0]  pair_sweep_changed;

    // S2 checks
    wire [15:0] overlap_rid;
    wire [35:0] overlap_page;
    wire        overlap_hit;
    wire        search_valid;
    wire [15:0] search_oid;
    wire        search_completion;
    wire        search_block;

    // S3 outcome
    wire         s3_valid;
    wire         s3_primary;
    wire [4:0]   s3_entry;
    wire [172:0] s3_tlp;
    wire [6:0]   s3_seq;
    wire [4:0]   s3_kind;
    wire         s3_hold;
    wire         s3_need_fill;
    wire         s3_fill_wanted;
    wire         s3_looked_up;
    wire         s3_ur;
    wire [4:0]   s3_page;
    wire         s3_write;
    wire         s3_atomic;
    wire         line_match;
    wire         line_perm;
    wire [15:0]  s3_rid;
    wire         s3_pasid_valid;
    wire [19:0]  s3_pasid;
    wire [30:0]  s3_region;
    wire [1:0]   stage_primaries;
    wire         s3_invalidate_completion;
    wire         s3_to_egress;
    wire         s3_hold_tlp;

    // Fill
    wire       fill_attach;
    wire [2:0] fill_mshr;
    wire       mshr_free;
    wire       mshr_reserved;
    wire [3:0] mshrs_busy;

    // Occupancy and events
    wire [5:0] hold_free;
    wire [5:0] hold_busy;
    wire [2:0] egress_count;
    wire [5:0] itags_busy;
    wire [5:0] stray_count;
    wire       timeout_event;
    wire       hit_event;
    wire       miss_event;
    wire       deny_event;
    wire       fill_event;
    wire       poison_event;
    wire       fill_drop_event;

    ats_ingress u_ingress (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .tl_rx_valid        (tl_rx_valid),
        .tl_rx_ready        (tl_rx_ready),
        .tl_rx_hdr          (tl_rx_hdr),
        .tl_rx_prefix       (tl_rx_prefix),
        .tl_rx_prefix_valid (tl_rx_prefix_valid),
        .tl_rx_handle       (tl_rx_handle),
        .init_done          (init_done),
        .hold_free          (hold_free),
        .stage_primaries    (stage_primaries),
        .seq_next           (seq_next),
        .seq_oldest         (seq_oldest),
        .accept             (accept),
        .head_valid         (ingress_valid),
        .head_tlp           (ingress_tlp),
        .head_seq           (ingress_seq),
        .head_kind          (ingress_kind),
        .head_urgent        (ingress_urgent),
        .pop                (ingress_pop)
    );

    ats_lookup u_lookup (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .ats_enable            (ats_enable),
        .inv_recent            (inv_recent),
        .ingress_valid         (ingress_valid),
        .ingress_tlp           (ingress_tlp),
        .ingress_seq           (ingress_seq),
        .ingress_kind          (ingress_kind),
        .ingress_urgent        (ingress_urgent),
        .ingress_pop           (ingress_pop),
        .replay_valid          (replay_valid),
        .replay_tlp            (replay_tlp),
        .replay_seq            (replay_seq),
        .replay_kind           (replay_kind),
        .replay_entry          (replay_entry),
        .replay_blocked        (replay_blocked),
        .replay_flag           (replay_flag),
        .replay_grant          (replay_grant),
        .install_read_request  (install_read_request),
        .install_write_request (install_write_request),
        .install_set           (install_set),
        .install_way           (install_way),
        .install_rid           (install_rid),
        .install_pasid_valid   (install_pasid_valid),
        .install_pasid         (install_pasid),
        .install_region_high   (install_region_high),
        .install_read_grant    (install_read_grant),
        .install_write_grant   (install_write_grant),
        .install_info_valid    (install_info_valid),
        .install_way_hit       (install_way_hit),
        .install_way_valid     (install_way_valid),
        .sweep_read_request    (sweep_read_request),
        .sweep_write_request   (sweep_write_request),
        .sweep_clear_request   (sweep_clear_request),
        .sweep_release         (sweep_release),
        .sweep_set             (sweep_set),
        .sweep_read_grant      (sweep_read_grant),
        .sweep_write_grant     (sweep_write_grant),
        .sweep_clear_grant     (sweep_clear_grant),
        .sweep_info_valid      (sweep_info_valid),
        .egress_count          (egress_count),
        .s1_set                (s1_set),
        .s1_tag_read           (s1_tag_read),
        .s1_line_read          (s1_line_read),
        .s1_rmw_read           (s1_rmw_read),
        .s1_tag_write          (s1_tag_write),
        .s1_write_mode         (s1_write_mode),
        .s1_line_write         (s1_line_write),
        .s2_rid                (s2_rid),
        .s2_pasid_valid        (s2_pasid_valid),
        .s2_pasid              (s2_pasid),
        .s2_region_high        (s2_region_high),
        .s2_page               (s2_page),
        .way_hit               (way_hit),
        .way_valid             (way_valid),
        .pair_perm_read        (pair_perm_read),
        .pair_perm_write       (pair_perm_write),
        .overlap_rid           (overlap_rid),
        .overlap_page          (overlap_page),
        .overlap_hit           (overlap_hit),
        .search_valid          (search_valid),
        .search_oid            (search_oid),
        .search_completion     (search_completion),
        .search_block          (search_block),
        .s3_valid              (s3_valid),
        .s3_primary            (s3_primary),
        .s3_entry              (s3_entry),
        .s3_tlp                (s3_tlp),
        .s3_seq                (s3_seq),
        .s3_kind               (s3_kind),
        .s3_hold               (s3_hold),
        .s3_need_fill          (s3_need_fill),
        .s3_fill_wanted        (s3_fill_wanted),
        .s3_looked_up          (s3_looked_up),
        .s3_ur                 (s3_ur),
        .hit_event             (hit_event),
        .miss_event            (miss_event),
        .s3_rid                (s3_rid),
        .s3_pasid_valid        (s3_pasid_valid),
        .s3_pasid              (s3_pasid),
        .s3_region             (s3_region),
        .s3_page               (s3_page),
        .s3_write              (s3_write),
        .s3_atomic             (s3_atomic),
        .line_match            (line_match),
        .line_perm             (line_perm),
        .stage_primaries       (stage_primaries)
    );

    // Cache bank: ways 2k and 2k+1 in pair k
    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
            ats_way_pair u_way_pair (
                .clk               (clk),
                .rst_n             (rst_n),
                .scan_en           (scan_en),
                .s1_set            (s1_set),
                .s1_tag_read       (s1_tag_read),
                .s1_line_read      (s1_line_read),
                .s1_rmw_read       (s1_rmw_read),
                .s1_tag_write      (s1_tag_write[pair]),
                .s1_write_mode     (s1_write_mode),
                .s1_line_write     (s1_line_write[pair * 2 +: 2]),
                .install_tag       (install_tag),
                .install_line      (install_line),
                .s2_rid            (s2_rid),
                .s2_pasid_valid    (s2_pasid_valid),
                .s2_pasid          (s2_pasid),
                .s2_region_high    (s2_region_high),
                .s2_page           (s2_page),
                .sweep_rid         (sweep_rid),
                .sweep_region_high (sweep_region_high),
                .sweep_region_mask (sweep_region_mask),
                .way_hit           (way_hit[pair * 2 +: 2]),
                .way_valid         (way_valid[pair * 2 +: 2]),
                .perm_read         (pair_perm_read[pair]),
                .perm_write        (pair_perm_write[pair]),
                .sweep_changed     (pair_sweep_changed[pair])
            );
        end
    endgenerate

    // S3 outcome
    assign s3_invalidate_completion = s3_valid & s3_kind[0];
    assign s3_to_egress = s3_valid & ~s3_hold & ~s3_kind[0];
    assign s3_hold_tlp = s3_valid & ~s3_kind[0];

    ats_hold_queue u_hold_queue (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .inv_recent        (inv_recent),
        .ats_enable        (ats_enable),
        .search_valid      (search_valid),
        .search_oid        (search_oid),
        .search_completion (search_completion),
        .search_block      (search_block),
        .s3_valid          (s3_hold_tlp),
        .s3_primary        (s3_primary),
        .s3_hold           (s3_hold),
        .s3_entry          (s3_entry),
        .s3_tlp            (s3_tlp),
        .s3_seq            (s3_seq),
        .s3_kind           (s3_kind),
        .s3_need_fill      (s3_need_fill),
        .s3_looked_up      (s3_looked_up),
        .fill_attach       (fill_attach),
        .fill_mshr         (fill_mshr),
        .install_done      (install_done),
        .install_mshr      (install_mshr),
        .install_flag      (install_flag),
        .mshr_free         (mshr_free),
        .mshr_reserved     (mshr_reserved),
        .replay_valid      (replay_valid),
        .replay_tlp        (replay_tlp),
        .replay_seq        (replay_seq),
        .replay_kind       (replay_kind),
        .replay_entry      (replay_entry),
        .replay_blocked    (replay_blocked),
        .replay_flag       (replay_flag),
        .replay_grant      (replay_grant),
        .free_count        (hold_free),
        .busy_count        (hold_busy)
    );

    ats_fill u_fill (
        .clk                      (clk),
        .rst_n                    (rst_n),
        .scan_en                  (scan_en),
        .s3_need_fill             (s3_fill_wanted),
        .s3_replay                (~s3_primary),
        .s3_rid                   (s3_rid),
        .s3_pasid_valid           (s3_pasid_valid),
        .s3_pasid                 (s3_pasid),
        .s3_region                (s3_region),
        .s3_page                  (s3_page),
        .s3_write                 (s3_write),
        .s3_atomic                (s3_atomic),
        .mshr_reserved            (mshr_reserved),
        .line_match               (line_match),
        .line_perm                (line_perm),
        .attach                   (fill_attach),
        .attach_mshr              (fill_mshr),
        .mshr_free                (mshr_free),
        .mshrs_busy               (mshrs_busy),
        .inv_recent               (inv_recent),
        .inv_decoded              (inv_decoded),
        .inv_rid                  (inv_rid),
        .inv_region               (inv_region),
        .inv_region_mask          (inv_region_mask),
        .mmu_fill_req_valid       (mmu_fill_req_valid),
        .mmu_fill_req_ready       (mmu_fill_req_ready),
        .mmu_fill_req_tag         (mmu_fill_req_tag),
        .mmu_fill_req_rid         (mmu_fill_req_rid),
        .mmu_fill_req_pasid_valid (mmu_fill_req_pasid_valid),
        .mmu_fill_req_pasid       (mmu_fill_req_pasid),
        .mmu_fill_req_region      (mmu_fill_req_region),
        .mmu_fill_rsp_valid       (mmu_fill_rsp_valid),
        .mmu_fill_rsp_ready       (mmu_fill_rsp_ready),
        .mmu_fill_rsp_tag         (mmu_fill_rsp_tag),
        .mmu_fill_rsp_rid         (mmu_fill_rsp_rid),
        .mmu_fill_rsp_pasid_valid (mmu_fill_rsp_pasid_valid),
        .mmu_fill_rsp_pasid       (mmu_fill_rsp_pasid),
        .mmu_fill_rsp_region      (mmu_fill_rsp_region),
        .mmu_fill_rsp_perm        (mmu_fill_rsp_perm),
        .mmu_fill_rsp_poison      (mmu_fill_rsp_poison),
        .install_read_request     (install_read_request),
        .install_write_request    (install_write_request),
        .install_set              (install_set),
        .install_way              (install_way),
        .install_rid              (install_rid),
        .install_pasid_valid      (install_pasid_valid),
        .install_pasid            (install_pasid),
        .install_region_high      (install_region_high),
        .install_tag              (install_tag),
        .install_line             (install_line),
        .install_busy             (install_busy),
        .install_flag             (install_flag),
        .install_read_grant       (install_read_grant),
        .install_write_grant      (install_write_grant),
        .install_info_valid       (install_info_valid),
        .install_way_hit          (install_way_hit),
        .install_way_valid        (install_way_valid),
        .install_done             (install_done),
        .install_mshr             (install_mshr),
        .fill_event               (fill_event),
        .poison_event             (poison_event),
        .fill_drop_event          (fill_drop_event)
    );

    ats_sweep #(
        .NUM_ITAGS (NUM_ITAGS)
    ) u_sweep (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .inv_start_valid   (inv_start_valid),
        .inv_start_itag    (inv_start_itag),
        .inv_start_rid     (inv_start_rid),
        .inv_start_paddr   (inv_start_paddr),
        .inv_start_ps      (inv_start_ps),
        .inv_recent        (inv_recent),
        .inv_decoded       (inv_decoded),
        .inv_rid           (inv_rid),
        .inv_region        (inv_region),
        .inv_region_mask   (inv_region_mask),
        .init_done         (init_done),
        .sweep_busy        (sweep_busy),
        .read_request      (sweep_read_request),
        .write_request     (sweep_write_request),
        .clear_request     (sweep_clear_request),
        .release_lock      (sweep_release),
        .set               (sweep_set),
        .read_grant        (sweep_read_grant),
        .write_grant       (sweep_write_grant),
        .clear_grant       (sweep_clear_grant),
        .info_valid        (sweep_info_valid),
        .info_changed      (|pair_sweep_changed),
        .install_busy      (install_busy),
        .match_rid         (sweep_rid),
        .match_region_high (sweep_region_high),
        .match_region_mask (sweep_region_mask),
        .sweep_done_valid  (sweep_done_valid),
        .sweep_done_itag   (sweep_done_itag)
    );

    ats_egress u_egress (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .push                (s3_to_egress),
        .push_tlp            (s3_tlp),
        .push_ur             (s3_ur),
        .push_seq            (s3_seq),
        .count               (egress_count),
        .mmu_eg_valid        (mmu_eg_valid),
        .mmu_eg_ready        (mmu_eg_ready),
        .mmu_eg_hdr          (mmu_eg_hdr),
        .mmu_eg_prefix       (mmu_eg_prefix),
        .mmu_eg_prefix_valid (mmu_eg_prefix_valid),
        .mmu_eg_handle       (mmu_eg_handle),
        .mmu_eg_ur           (mmu_eg_ur),
        .left_valid          (left_valid),
        .left_seq            (left_seq),
        .deny_event          (deny_event)
    );

    ats_drain u_drain (
        .clk           (clk),
        .rst_n         (rst_n),
        .accept        (accept),
        .left_valid    (left_valid),
        .left_seq      (left_seq),
        .consume_valid (s3_invalidate_completion),
        .consume_seq   (s3_seq),
        .seq_next      (seq_next),
        .seq_oldest    (seq_oldest),
        .seq_empty     (seq_empty)
    );

    ats_inv_tracker #(
        .NUM_ITAGS (NUM_ITAGS)
    ) u_inv_tracker (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .mmu_desc_valid     (mmu_desc_valid),
        .mmu_desc_ready     (mmu_desc_ready),
        .mmu_desc           (mmu_desc),
        .tl_tx_valid        (tl_tx_valid),
        .tl_tx_ready        (tl_tx_ready),
        .tl_tx_hdr          (tl_tx_hdr),
        .tl_tx_prefix       (tl_tx_prefix),
        .tl_tx_prefix_valid (tl_tx_prefix_valid),
        .tl_tx_data         (tl_tx_data),
        .mmu_done_valid     (mmu_done_valid),
        .mmu_done_ready     (mmu_done_ready),
        .mmu_done_id        (mmu_done_id),
        .mmu_done_status    (mmu_done_status),
        .rc_id              (rc_id),
        .timeout_ticks      (timeout_ticks),
        .timeout_period     (timeout_period),
        .timeout_restart    (timeout_restart),
        .init_done          (init_done),
        .overlap_rid        (overlap_rid),
        .overlap_page       (overlap_page),
        .overlap_hit        (overlap_hit),
        .inv_start_valid    (inv_start_valid),
        .inv_start_itag     (inv_start_itag),
        .inv_start_rid      (inv_start_rid),
        .inv_start_paddr    (inv_start_paddr),
        .inv_start_ps       (inv_start_ps),
        .sweep_done_valid   (sweep_done_valid),
        .sweep_done_itag    (sweep_done_itag),
        .cpl_valid          (s3_invalidate_completion),
        .cpl_oid            (s3_tlp[140:125]),
        .cpl_vector         (s3_tlp[76:45]),
        .cpl_cc             (s3_tlp[79:77]),
        .seq_next           (seq_next),
        .seq_oldest         (seq_oldest),
        .seq_empty          (seq_empty),
        .itags_busy         (itags_busy),
        .stray_count        (stray_count),
        .timeout_event      (timeout_event)
    );

    ats_regs #(
        .NUM_ITAGS (NUM_ITAGS)
    ) u_regs (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .reg_req         (reg_req),
        .reg_ack         (reg_ack),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .ats_enable      (ats_enable),
        .rc_id           (rc_id),
        .timeout_ticks   (timeout_ticks),
        .timeout_period  (timeout_period),
        .timeout_restart (timeout_restart),
        .sweep_busy      (sweep_busy),
        .itags_busy      (itags_busy),
        .mshrs_busy      (mshrs_busy),
        .hold_busy       (hold_busy),
        .hit_event       (hit_event),
        .miss_event      (miss_event),
        .deny_event      (deny_event),
        .fill_event      (fill_event),
        .poison_event    (poison_event),
        .fill_drop_event (fill_drop_event),
        .stray_count     (stray_count),
        .timeout_event   (timeout_event)
    );

endmodule
