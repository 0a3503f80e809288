// Table of the physical ranges that outstanding invalidations cover, one entry per ITag.
// A load is held for one cycle in a staging register, which is compared like an entry,
// and is then written into its clock-gated entry. An entry keeps the page number and the
// count of low page bits that the size bit frees, so the query only decodes six bits.
// query_hit is a flat AND-OR of all compares so that the hold decision fits behind it.

module ats_overlap #(
    parameter NUM_ITAGS = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        load_valid,
    input  wire [4:0]  load_itag,
    input  wire [15:0] load_rid,
    input  wire [35:0] load_paddr,
    input  wire        load_ps,

    input  wire        clear_valid,
    input  wire [4:0]  clear_itag,

    input  wire [15:0] query_rid,
    input  wire [35:0] query_page,
    output wire        query_hit
);

    // Staging. Entry gates and their data see only flops, reset included, because a cycle-based
    // simulator can let a gate enable that follows an input port take the value after the edge.
    reg in_reset;

    always @(posedge clk) begin
        in_reset <= ~rst_n;
    end

    reg        staged_valid;
    reg [4:0]  staged_itag;
    reg [15:0] staged_rid;
    reg [35:0] staged_page;
    reg        staged_ps;

    always @(posedge clk) begin
        staged_valid <= rst_n & load_valid;
        staged_itag <= {5{rst_n}} & load_itag;
        staged_rid <= {16{rst_n}} & load_rid;
        staged_page <= {36{rst_n}} & load_paddr;
        staged_ps <= rst_n & load_ps;
    end

    // With the size bit, a page bit is free when every page bit below it is set
    wire [35:0] staged_free_bits;

    assign staged_free_bits[0] = staged_ps;

    genvar staged_bit;
    generate
        for (staged_bit = 1; staged_bit < 36; staged_bit = staged_bit + 1) begin : g_staged_bit
            assign staged_free_bits[staged_bit] = staged_ps & (&staged_page[staged_bit-1:0]);
        end
    endgenerate

    wire staged_hit;

    assign staged_hit = staged_valid & (staged_rid == query_rid) & (&(~(staged_page ^ query_page) | staged_free_bits));

    // Span for the entry: the free bits form a run from bit 0, so span is its length
    wire [36:0] free_run_end;
    reg  [5:0]  staged_span;
    integer     span_value;

    assign free_run_end = {1'b0, staged_free_bits} ^ {staged_free_bits, 1'b1};

    always @(*) begin
        staged_span = 6'd0;
        for (span_value = 1; span_value <= 36; span_value = span_value + 1) begin
            staged_span = staged_span | ({6{free_run_end[span_value]}} & span_value[5:0]);
        end
    end

    // Entries
    wire [NUM_ITAGS-1:0] entry_hit;

    genvar entry;
    generate
        for (entry = 0; entry < NUM_ITAGS; entry = entry + 1) begin : g_entry
            wire write_this;
            wire clear_this;
            wire entry_enable;
            wire entry_clk;

            assign write_this = staged_valid & (staged_itag == entry);
            assign clear_this = clear_valid & (clear_itag == entry);
            assign entry_enable = write_this | clear_this | in_reset;

            ats_clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_enable),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            // The gate opens only for a write, a clear or reset, so no hold path is needed
            reg        valid;
            reg [15:0] rid;
            reg [35:0] page;
            reg [5:0]  span;

            always @(posedge entry_clk) begin
                valid <= ~in_reset & write_this & ~clear_this;
                rid <= {16{~in_reset}} & staged_rid;
                page <= {36{~in_reset}} & staged_page;
                span <= {6{~in_reset}} & staged_span;
            end

            // Compare
            wire [35:0] free_bits;
            wire [35:0] bit_match;
            wire        rid_match;
            wire        page_match;

            genvar page_bit;
            for (page_bit = 0; page_bit < 36; page_bit = page_bit + 1) begin : g_bit
                assign free_bits[page_bit] = (span > page_bit);
            end

            assign bit_match = ~(page ^ query_page) | free_bits;
            assign rid_match = (rid == query_rid);
            assign page_match = &bit_match;
            assign entry_hit[entry] = valid & rid_match & page_match;
        end
    endgenerate

    assign query_hit = staged_hit | (|entry_hit);

endmodule
