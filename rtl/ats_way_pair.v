// Ways 2k and 2k+1 of the permission cache: one tag word holding both ways and one line
// macro per way. In S2 both tags are compared with the key while the page's two permission
// bits are picked from each line, so only a hit and two bits a way leave the pair.
// A read-modify-write (fill install or sweep step) keeps its read word here until its
// write slot, because the tag macro has no write mask.

module ats_way_pair (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [7:0]   s1_set,
    input  wire         s1_tag_read,
    input  wire         s1_line_read,
    input  wire         s1_rmw_read,
    input  wire         s1_tag_write,
    input  wire [1:0]   s1_write_mode,
    input  wire [1:0]   s1_line_write,
    input  wire [63:0]  install_tag,
    input  wire [63:0]  install_line,

    input  wire [15:0]  s2_rid,
    input  wire         s2_pasid_valid,
    input  wire [19:0]  s2_pasid,
    input  wire [22:0]  s2_region_high,
    input  wire [4:0]   s2_page,

    input  wire [15:0]  sweep_rid,
    input  wire [22:0]  sweep_region_high,
    input  wire [22:0]  sweep_region_mask,

    output wire [1:0]   way_hit,
    output wire [1:0]   way_valid,
    output wire         perm_read,
    output wire         perm_write,
    output wire         sweep_changed
);

    localparam MODE_INSTALL_LOW  = 2'd0;
    localparam MODE_INSTALL_HIGH = 2'd1;
    localparam MODE_SWEEP        = 2'd2;

    // S2 flags: which macros read in S1
    reg tag_read_q;
    reg line_read_q;
    reg rmw_read_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_read_q <= 1'b0;
            line_read_q <= 1'b0;
            rmw_read_q <= 1'b0;
        end else begin
            tag_read_q <= s1_tag_read;
            line_read_q <= s1_line_read;
            rmw_read_q <= s1_rmw_read;
        end
    end

    // Read-modify-write word
    reg  [127:0] pending_word;
    reg  [1:0]   pending_clear;
    wire         pending_clk;
    wire [127:0] tag_word;
    wire [1:0]   sweep_match;

    ats_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (rmw_read_q | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk) begin
        if (!rst_n) begin
            pending_word <= 128'd0;
            pending_clear <= 2'b00;
        end else begin
            pending_word <= tag_word;
            pending_clear <= sweep_match;
        end
    end

    assign sweep_changed = (pending_clear[0] & pending_word[63]) | (pending_clear[1] & pending_word[127]);

    // Tag write data: an install into one half, a sweep write-back, or a clear (mode 3)
    reg [127:0] tag_write_data;

    always @* begin
        case (s1_write_mode)
            MODE_INSTALL_LOW: tag_write_data = {pending_word[127:64], install_tag};
            MODE_INSTALL_HIGH: tag_write_data = {install_tag, pending_word[63:0]};
            MODE_SWEEP: tag_write_data = {pending_word[127] & ~pending_clear[1], pending_word[126:64], pending_word[63] & ~pending_clear[0], pending_word[62:0]};
            default: tag_write_data = 128'd0;
        endcase
    end

    // A sweep writes back only a word that it changed
    wire tag_write_enable;
    wire tag_enable;
    wire [1:0] line_enable;

    assign tag_write_enable = s1_tag_write & ((s1_write_mode != MODE_SWEEP) | sweep_changed);
    assign tag_enable = s1_tag_read | tag_write_enable;
    assign line_enable[0] = s1_line_read | s1_line_write[0];
    assign line_enable[1] = s1_line_read | s1_line_write[1];

    // Macros
    wire [63:0] line_data_0;
    wire [63:0] line_data_1;

    ats_sram_256x128 u_tag (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (tag_enable),
        .write_enable (tag_write_enable),
        .address      (s1_set),
        .write_data   (tag_write_data),
        .read_data    (tag_word)
    );

    ats_sram_256x64 u_line_0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (line_enable[0]),
        .write_enable (~s1_line_read),
        .address      (s1_set),
        .write_data   (install_line),
        .read_data    (line_data_0)
    );

    ats_sram_256x64 u_line_1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (line_enable[1]),
        .write_enable (~s1_line_read),
        .address      (s1_set),
        .write_data   (install_line),
        .read_data    (line_data_1)
    );

    // Tag compare, one per way
    wire [63:0] tag_0;
    wire [63:0] tag_1;

    assign tag_0 = tag_word[63:0];
    assign tag_1 = tag_word[127:64];

    assign way_valid[0] = tag_read_q & tag_0[63];
    assign way_valid[1] = tag_read_q & tag_1[63];

    assign way_hit[0] = way_valid[0] & (tag_0[62:47] == s2_rid) & (tag_0[46] == s2_pasid_valid) & (tag_0[45:26] == s2_pasid) & (tag_0[25:3] == s2_region_high);
    assign way_hit[1] = way_valid[1] & (tag_1[62:47] == s2_rid) & (tag_1[46] == s2_pasid_valid) & (tag_1[45:26] == s2_pasid) & (tag_1[25:3] == s2_region_high);

    assign sweep_match[0] = tag_0[63] & (tag_0[62:47] == sweep_rid) & (((tag_0[25:3] ^ sweep_region_high) & sweep_region_mask) == 23'd0);
    assign sweep_match[1] = tag_1[63] & (tag_1[62:47] == sweep_rid) & (((tag_1[25:3] ^ sweep_region_high) & sweep_region_mask) == 23'd0);

    // Page select, in parallel with the compare
    wire [1:0] page_bits_0;
    wire [1:0] page_bits_1;

    assign page_bits_0 = line_data_0[{s2_page, 1'b0} +: 2];
    assign page_bits_1 = line_data_1[{s2_page, 1'b0} +: 2];

    // Merge of the two ways
    assign perm_read = line_read_q & ((way_hit[0] & page_bits_0[0]) | (way_hit[1] & page_bits_1[0]));
    assign perm_write = line_read_q & ((way_hit[0] & page_bits_0[1]) | (way_hit[1] & page_bits_1[1]));

endmodule
