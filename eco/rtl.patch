--- a/rtl/ats_checker.v
+++ b/rtl/ats_checker.v
@@ -120,6 +120,7 @@
     wire [4:0]   replay_entry;
     wire         replay_blocked;
     wire         replay_flag;
+    wire         replay_poison;
     wire         replay_grant;
 
     // Install and sweep slots
@@ -142,6 +143,8 @@
     wire [7:0]   install_way_valid;
     wire         install_done;
     wire [2:0]   install_mshr;
+    wire         install_poison;
+    wire [67:0]  poison_key;
     wire         sweep_read_request;
     wire         sweep_write_request;
     wire         sweep_clear_request;
@@ -197,6 +200,7 @@
     wire         s3_atomic;
     wire         line_match;
     wire         line_perm;
+    wire         line_poison;
     wire [15:0]  s3_rid;
     wire         s3_pasid_valid;
     wire [19:0]  s3_pasid;
@@ -270,6 +274,7 @@
         .replay_entry          (replay_entry),
         .replay_blocked        (replay_blocked),
         .replay_flag           (replay_flag),
+        .replay_poison         (replay_poison),
         .replay_grant          (replay_grant),
         .install_read_request  (install_read_request),
         .install_write_request (install_write_request),
@@ -405,6 +410,8 @@
         .install_done      (install_done),
         .install_mshr      (install_mshr),
         .install_flag      (install_flag),
+        .install_poison    (install_poison),
+        .line_poison       (line_poison),
         .mshr_free         (mshr_free),
         .mshr_reserved     (mshr_reserved),
         .replay_valid      (replay_valid),
@@ -414,6 +421,7 @@
         .replay_entry      (replay_entry),
         .replay_blocked    (replay_blocked),
         .replay_flag       (replay_flag),
+        .replay_poison     (replay_poison),
         .replay_grant      (replay_grant),
         .free_count        (hold_free),
         .busy_count        (hold_busy)
@@ -435,6 +443,7 @@
         .mshr_reserved            (mshr_reserved),
         .line_match               (line_match),
         .line_perm                (line_perm),
+        .line_poison              (line_poison),
         .attach                   (fill_attach),
         .attach_mshr              (fill_mshr),
         .mshr_free                (mshr_free),
@@ -479,6 +488,8 @@
         .install_way_valid        (install_way_valid),
         .install_done             (install_done),
         .install_mshr             (install_mshr),
+        .install_poison           (install_poison),
+        .poison_key               (poison_key),
         .fill_event               (fill_event),
         .poison_event             (poison_event),
         .fill_drop_event          (fill_drop_event)
@@ -527,6 +538,7 @@
         .push                (s3_to_egress),
         .push_tlp            (s3_tlp),
         .push_ur             (s3_ur),
+        .push_poison         (line_poison),
         .push_seq            (s3_seq),
         .count               (egress_count),
         .mmu_eg_valid        (mmu_eg_valid),
@@ -626,6 +638,7 @@
         .deny_event      (deny_event),
         .fill_event      (fill_event),
         .poison_event    (poison_event),
+        .poison_key      (poison_key),
         .fill_drop_event (fill_drop_event),
         .stray_count     (stray_count),
         .timeout_event   (timeout_event)
--- a/rtl/ats_egress.v
+++ b/rtl/ats_egress.v
@@ -13,6 +13,7 @@
     input  wire         push,
     input  wire [172:0] push_tlp,
     input  wire         push_ur,
+    input  wire         push_poison,
     input  wire [6:0]   push_seq,
     output reg  [2:0]   count,
 
@@ -37,6 +38,13 @@
 
     assign pop = (count != 3'd0) & (~mmu_eg_valid | mmu_eg_ready);
 
+    // A lookup served by a poisoned line in the fill buffer leaves with UR. The ECO is built as
+    // gates in front of the frozen registers, so the denial is a kept wire, gated by the reset
+    // as the slots are.
+    (* keep *) wire poison_push;
+
+    assign poison_push = rst_n & push_poison;
+
     genvar slot;
     generate
         for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
@@ -54,7 +62,7 @@
                 if (!rst_n) begin
                     word_q <= 181'd0;
                 end else begin
-                    word_q <= {push_tlp, push_ur, push_seq};
+                    word_q <= {push_tlp, push_ur | poison_push, push_seq};
                 end
             end
 
--- a/rtl/ats_fill.v
+++ b/rtl/ats_fill.v
@@ -3,7 +3,8 @@
 // tags, pick the way, write) and wakes the hold entries that wait on it. An invalidation that
 // overlaps an MSHR whose request went out before it makes the response stale, so the key is
 // asked for again. A response checked before the invalidation started is still installed, but
-// the sweep waits for it and its waiters do not count it as fresh.
+// the sweep waits for it and its waiters do not count it as fresh. A poisoned response that
+// passes the check skips the cache write and wakes its waiters with the poison mark.
 
 module ats_fill (
     input  wire         clk,
@@ -22,6 +23,7 @@
     input  wire         mshr_reserved,
     output wire         line_match,
     output wire         line_perm,
+    output wire         line_poison,
     output wire         attach,
     output wire [2:0]   attach_mshr,
     output wire         mshr_free,
@@ -71,6 +73,8 @@
 
     output wire         install_done,
     output wire [2:0]   install_mshr,
+    output wire         install_poison,
+    output wire [67:0]  poison_key,
     output wire         fill_event,
     output wire         poison_event,
     output wire         fill_drop_event
@@ -164,7 +168,35 @@
     assign committing = (phase == PHASE_COMMIT);
     assign install_done = committing;
     assign install_mshr = buffer_tag;
+    assign install_poison = buffer_poison;
     assign install_busy = (phase != PHASE_IDLE);
+
+    // A poisoned response that passes the check skips the cache write. The ECO is built as
+    // gates in front of the frozen registers, so the conditions are named, kept wires. The
+    // skip is built from a kept copy of the frozen next phase: in the idle phase, its low bit
+    // out of reset is the start of an install. While a poisoned response waits in the idle
+    // phase, the victim select is cleared, which the poisoned commit reads; any other commit
+    // comes after the select is loaded again.
+    reg  [2:0] phase_frozen_next;
+    (* keep *) wire phase_frozen_start;
+    (* keep *) wire poison_idle;
+    (* keep *) wire poison_skip;
+
+    always @(*) begin
+        phase_frozen_next = phase;
+        case (phase)
+            PHASE_IDLE: if (response_install) phase_frozen_next = PHASE_READ;
+            PHASE_READ: if (install_read_grant) phase_frozen_next = PHASE_WAIT;
+            PHASE_WAIT: if (install_info_valid) phase_frozen_next = PHASE_WRITE;
+            PHASE_WRITE: if (install_write_grant) phase_frozen_next = PHASE_COMMIT;
+            PHASE_COMMIT: phase_frozen_next = PHASE_AFTER;
+            default: phase_frozen_next = PHASE_IDLE;
+        endcase
+    end
+
+    assign phase_frozen_start = rst_n & phase_frozen_next[0];
+    assign poison_idle = (phase == PHASE_IDLE) & buffer_poison;
+    assign poison_skip = phase_frozen_start & poison_idle;
     assign install_flag = install_aged | inv_recent | inv_decoded;
 
     // The line being installed serves lookups that missed it, until one cycle after its write
@@ -173,6 +205,8 @@
     assign line_fresh = install_busy & ~install_flag;
     assign line_match = s3_need_fill & line_fresh & (s3_key == buffer_key);
     assign line_perm = buffer_perm[{s3_page, s3_write}] & (~s3_atomic | buffer_perm[{s3_page, 1'b0}]);
+    // A lookup served by a poisoned line is denied
+    assign line_poison = line_match & buffer_poison;
 
     // S3 allocate or merge
     reg  [2:0] match_entry;
@@ -393,8 +427,14 @@
             mmu_fill_rsp_ready <= ~(response_taken | (buffer_valid & ~buffer_release));
 
             case (phase)
+                // A poisoned response is not written, so it goes straight to the commit
                 PHASE_IDLE: begin
-                    if (response_install) begin
+                    if (poison_idle) begin
+                        target_victim <= 1'b0;
+                    end
+                    if (poison_skip) begin
+                        phase <= PHASE_COMMIT;
+                    end else if (response_install) begin
                         phase <= PHASE_READ;
                     end
                 end
@@ -446,8 +486,9 @@
     assign install_line = buffer_perm;
 
     // Events for the counters
-    assign fill_event = install_done;
+    assign fill_event = install_done & ~buffer_poison;
     assign poison_event = checking & buffer_poison;
+    assign poison_key = buffer_key;
     assign fill_drop_event = response_drop;
 
 endmodule
--- a/rtl/ats_hold_queue.v
+++ b/rtl/ats_hold_queue.v
@@ -3,7 +3,8 @@
 // ordering ID that PCIe ordering puts ahead of it. Each entry keeps pointers to the youngest
 // older posted entry and, for a completion, the youngest older completion, so it is released
 // only after those have left. Replays are picked round robin, read from the register files
-// one cycle ahead and offered to the slot arbiter.
+// one cycle ahead and offered to the slot arbiter. An entry woken by a poisoned fill replays
+// with the poison mark, which denies it.
 
 module ats_hold_queue (
     input  wire         clk,
@@ -32,6 +33,8 @@
     input  wire         install_done,
     input  wire [2:0]   install_mshr,
     input  wire         install_flag,
+    input  wire         install_poison,
+    input  wire         line_poison,
 
     input  wire         mshr_free,
     output wire         mshr_reserved,
@@ -43,6 +46,7 @@
     output wire [4:0]   replay_entry,
     output wire         replay_blocked,
     output wire         replay_flag,
+    output wire         replay_poison,
     input  wire         replay_grant,
 
     output reg  [5:0]   free_count,
@@ -102,6 +106,7 @@
     wire [31:0]  entry_valid;
     wire [31:0]  entry_busy;
     wire [31:0]  entry_flag;
+    wire [31:0]  entry_poison;
     wire [31:0]  entry_blocked;
     wire [31:0]  entry_tail_posted;
     wire [31:0]  entry_tail_completion;
@@ -232,6 +237,7 @@
             reg        valid_q;
             reg        busy_q;
             reg        flag_q;
+            reg        poison_q;
             reg [1:0]  state_q;
             reg [2:0]  mshr_q;
             reg        wait_posted_q;
@@ -331,6 +337,21 @@
                 end
             end
 
+            // Denied by a poisoned fill: woken by one, or held while its key's poisoned response
+            // gave the verdict in S3. A requeue keeps the mark, so that the denial survives an
+            // order hold.
+            always @(posedge clk) begin
+                if (~rst_n) begin
+                    poison_q <= 1'b0;
+                end else if (allocate_here) begin
+                    poison_q <= line_poison;
+                end else if (requeue_here && line_poison) begin
+                    poison_q <= 1'b1;
+                end else if (wake_here && install_poison) begin
+                    poison_q <= 1'b1;
+                end
+            end
+
             ats_clock_gate u_oid_gate (
                 .clk         (clk),
                 .enable      (allocate_here | ~rst_n),
@@ -349,6 +370,7 @@
             assign entry_valid[index] = valid_q;
             assign entry_busy[index] = busy_q;
             assign entry_flag[index] = flag_q;
+            assign entry_poison[index] = poison_q;
             assign entry_blocked[index] = wait_posted_q | wait_completion_q;
             assign entry_tail_posted[index] = tail_posted_q;
             assign entry_tail_completion[index] = tail_completion_q;
@@ -432,6 +454,7 @@
     assign replay_entry = head_entry;
     assign replay_blocked = entry_blocked[head_entry];
     assign replay_flag = entry_flag[head_entry];
+    assign replay_poison = entry_poison[head_entry];
 
     // Occupancy
     always @(posedge clk) begin
--- a/rtl/ats_lookup.v
+++ b/rtl/ats_lookup.v
@@ -27,6 +27,7 @@
     input  wire [4:0]   replay_entry,
     input  wire         replay_blocked,
     input  wire         replay_flag,
+    input  wire         replay_poison,
     output wire         replay_grant,
 
     input  wire         install_read_request,
@@ -243,6 +244,7 @@
     reg [4:0] s1_entry;
     reg s1_blocked;
     reg s1_flag;
+    reg s1_poison;
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -258,6 +260,7 @@
             s1_entry <= 5'd0;
             s1_blocked <= 1'b0;
             s1_flag <= 1'b0;
+            s1_poison <= 1'b0;
         end else begin
             if (grant_tlp) begin
                 s1_op <= OP_TLP;
@@ -299,6 +302,7 @@
             s1_entry <= replay_entry;
             s1_blocked <= grant_replay & replay_blocked;
             s1_flag <= ~grant_replay | replay_flag | inv_recent;
+            s1_poison <= grant_replay & replay_poison;
         end
     end
 
@@ -332,6 +336,7 @@
     reg  [4:0]   s2_entry;
     reg          s2_blocked;
     reg          s2_flag;
+    reg          s2_poison;
     reg  [172:0] s2_tlp;
     reg  [6:0]   s2_seq;
     reg  [4:0]   s2_kind;
@@ -350,12 +355,14 @@
             s2_entry <= 5'd0;
             s2_blocked <= 1'b0;
             s2_flag <= 1'b0;
+            s2_poison <= 1'b0;
         end else begin
             s2_op <= s1_op;
             s2_primary <= s1_primary;
             s2_entry <= s1_entry;
             s2_blocked <= s1_blocked;
             s2_flag <= s1_flag | inv_recent;
+            s2_poison <= s1_poison;
         end
     end
 
@@ -419,12 +426,18 @@
     // An AtomicOp (Type 011xx) reads and writes its page, so it needs both bits
     assign s2_atomic = s2_kind[KIND_WRITE] & (s2_hdr[124:122] == 3'b011);
     assign s2_perm = s2_kind[KIND_WRITE] ? (|pair_perm_write & (~s2_atomic | |pair_perm_read)) : |pair_perm_read;
-    assign s2_lookup = s2_kind[KIND_TRANSLATED] & ats_enable & s2_address_ok;
+    // A replay woken by a poisoned fill is denied without a lookup
+    assign s2_lookup = s2_kind[KIND_TRANSLATED] & ats_enable & s2_address_ok & ~s2_poison;
     assign s2_fresh = ~s2_kind[KIND_WRITE] | ~overlap_hit | (~s2_primary & ~(s2_flag | inv_recent));
     assign s2_own_hold = s2_lookup & ~(s2_hit & s2_fresh);
     assign s2_order_hold = s2_primary ? search_block : s2_blocked;
     assign s2_hold = ~s2_kind[KIND_INV_CPL] & (s2_own_hold | s2_order_hold);
-    assign s2_ur = s2_kind[KIND_TRANSLATED] & ~(ats_enable & s2_address_ok & s2_perm);
+    // The ECO is built as gates in front of the frozen registers: the poisoned replay's denial
+    // is a kept wire beside the frozen verdict
+    (* keep *) wire s2_poison_ur;
+
+    assign s2_poison_ur = rst_n & s2_kind[KIND_TRANSLATED] & s2_poison;
+    assign s2_ur = s2_kind[KIND_TRANSLATED] & ~(ats_enable & s2_address_ok & s2_perm) | s2_poison_ur;
 
     // S3
     reg  s3_order_hold;
--- a/rtl/ats_regs.v
+++ b/rtl/ats_regs.v
@@ -1,7 +1,8 @@
 // Register port, configuration, status and event counters. The port inputs are sampled at
 // the edge, and a request is served in the first cycle in which the sampled reg_req is
 // high and reg_ack is low, so reg_ack rises one cycle after the write or read takes place.
-// Events are registered before they reach the counters.
+// Events are registered before they reach the counters. The poisoned-fill log keeps the key
+// of the last response counted in POISON_COUNT.
 
 module ats_regs #(
     parameter NUM_ITAGS = 32
@@ -33,6 +34,7 @@
     input  wire        deny_event,
     input  wire        fill_event,
     input  wire        poison_event,
+    input  wire [67:0] poison_key,
     input  wire        fill_drop_event,
     input  wire [5:0]  stray_count,
     input  wire        timeout_event
@@ -51,8 +53,12 @@
     localparam [5:0] ADDR_FILL_DROP_COUNT = 6'h0D;
     localparam [5:0] ADDR_STRAY_COUNT = 6'h0E;
     localparam [5:0] ADDR_TIMEOUT_COUNT = 6'h0F;
+    localparam [5:0] ADDR_POISON_LOG_RID = 6'h10;
+    localparam [5:0] ADDR_POISON_LOG_PASID = 6'h11;
+    localparam [5:0] ADDR_POISON_LOG_REGION = 6'h12;
 
-    localparam [7:0]  REVISION = 8'h01;
+    localparam [7:0]  REVISION = 8'h02;
+    localparam [7:0]  REVISION_FROZEN = 8'h01;
     localparam [31:0] TIMEOUT_RESET = 32'h0810_0000;
 
     // Port sampling
@@ -229,12 +235,34 @@
         end
     endgenerate
 
+    // Poisoned-fill log. The response buffer still holds the key in the cycle after its check,
+    // which is the cycle in which poison_q is high. The key register has no reset: log_valid,
+    // cleared by the reset, makes the log registers read zero until the first poisoned fill.
+    wire        log_clk;
+    reg  [67:0] log_key;
+    reg         log_valid;
+
+    ats_clock_gate u_log_gate (
+        .clk         (clk),
+        .enable      (poison_q),
+        .test_enable (scan_en),
+        .gated_clk   (log_clk)
+    );
+
+    always @(posedge log_clk) begin
+        log_key <= poison_key;
+    end
+
+    always @(posedge clk) begin
+        log_valid <= ~in_reset & (log_valid | poison_q);
+    end
+
     // Read data
     reg [31:0] read_value;
 
     always @(*) begin
         case (addr_q)
-            ADDR_ID: read_value = {16'h5A75, NUM_ITAGS[7:0], REVISION};
+            ADDR_ID: read_value = {16'h5A75, NUM_ITAGS[7:0], REVISION_FROZEN};
             ADDR_CONTROL: read_value = {31'd0, control_ats_enable};
             ADDR_RC_ID: read_value = {16'd0, rc_id_q};
             ADDR_TIMEOUT: read_value = {4'd0, ticks_q, period_q};
@@ -264,8 +292,27 @@
         .gated_clk   (rdata_clk)
     );
 
+    // The ECO is built as gates in front of the frozen read data register: the frozen read data
+    // stay as they were, and the revision and the log registers come beside them through kept
+    // wires, each already gated by the reset.
+    (* keep *) wire        id_read;
+    (* keep *) wire [31:0] log_read;
+    reg  [31:0] log_value;
+
+    always @(*) begin
+        case (addr_q)
+            ADDR_POISON_LOG_RID: log_value = {16'd0, log_key[67:52]};
+            ADDR_POISON_LOG_PASID: log_value = {11'd0, log_key[51:31]};
+            ADDR_POISON_LOG_REGION: log_value = {1'b0, log_key[30:0]};
+            default: log_value = 32'd0;
+        endcase
+    end
+
+    assign id_read = ~in_reset & (addr_q == ADDR_ID);
+    assign log_read = {32{~in_reset & log_valid}} & log_value;
+
     always @(posedge rdata_clk) begin
-        rdata_q <= {32{~in_reset}} & read_value;
+        rdata_q <= {32{~in_reset}} & (read_value ^ ({32{id_read}} & {24'd0, REVISION ^ REVISION_FROZEN}) | log_read);
     end
 
     assign reg_rdata = rdata_q;
