// Register port, configuration, status and event counters. The port inputs are sampled at
// the edge, and a request is served in the first cycle in which the sampled reg_req is
// high and reg_ack is low, so reg_ack rises one cycle after the write or read takes place.
// Events are registered before they reach the counters.

module ats_regs #(
    parameter NUM_ITAGS = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        reg_req,
    output wire        reg_ack,
    input  wire        reg_write,
    input  wire [5:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire [31:0] reg_rdata,

    output wire        ats_enable,
    output wire [15:0] rc_id,
    output wire [3:0]  timeout_ticks,
    output wire [23:0] timeout_period,
    output wire        timeout_restart,

    input  wire        sweep_busy,
    input  wire [5:0]  itags_busy,
    input  wire [3:0]  mshrs_busy,
    input  wire [5:0]  hold_busy,

    input  wire        hit_event,
    input  wire        miss_event,
    input  wire        deny_event,
    input  wire        fill_event,
    input  wire        poison_event,
    input  wire        fill_drop_event,
    input  wire [5:0]  stray_count,
    input  wire        timeout_event
);

    localparam [5:0] ADDR_ID = 6'h00;
    localparam [5:0] ADDR_CONTROL = 6'h01;
    localparam [5:0] ADDR_RC_ID = 6'h02;
    localparam [5:0] ADDR_TIMEOUT = 6'h03;
    localparam [5:0] ADDR_STATUS = 6'h04;
    localparam [5:0] ADDR_HIT_COUNT = 6'h08;
    localparam [5:0] ADDR_MISS_COUNT = 6'h09;
    localparam [5:0] ADDR_DENY_COUNT = 6'h0A;
    localparam [5:0] ADDR_FILL_COUNT = 6'h0B;
    localparam [5:0] ADDR_POISON_COUNT = 6'h0C;
    localparam [5:0] ADDR_FILL_DROP_COUNT = 6'h0D;
    localparam [5:0] ADDR_STRAY_COUNT = 6'h0E;
    localparam [5:0] ADDR_TIMEOUT_COUNT = 6'h0F;

    localparam [7:0]  REVISION = 8'h01;
    localparam [31:0] TIMEOUT_RESET = 32'h0810_0000;

    // Port sampling
    reg        req_q;
    reg        write_q;
    reg [5:0]  addr_q;
    reg [27:0] wdata_q;
    reg        ack_q;

    always @(posedge clk) begin
        req_q <= rst_n & reg_req;
        write_q <= rst_n & reg_write;
        addr_q <= {6{rst_n}} & reg_addr;
        wdata_q <= {28{rst_n}} & reg_wdata[27:0];
    end

    // Four-phase handshake. After reset ack is low, so a request still high is served as new.
    wire serve;
    wire write_serve;
    wire read_serve;

    assign serve = req_q & ~ack_q;
    assign write_serve = serve & write_q;
    assign read_serve = serve & ~write_q;

    always @(posedge clk) begin
        ack_q <= rst_n & (serve | (ack_q & req_q));
    end

    assign reg_ack = ack_q;

    // Write strobes
    wire write_control;
    wire write_rc_id;
    wire write_timeout;

    assign write_control = write_serve & (addr_q == ADDR_CONTROL);
    assign write_rc_id = write_serve & (addr_q == ADDR_RC_ID);
    assign write_timeout = write_serve & (addr_q == ADDR_TIMEOUT);

    // Gates and gated data see only flops, reset included, because a cycle-based simulator
    // can let a gate enable that follows an input port take the value after the edge
    reg in_reset;

    always @(posedge clk) begin
        in_reset <= ~rst_n;
    end

    // Configuration registers
    wire control_clk;
    wire rc_id_clk;
    wire timeout_clk;
    wire control_enable;
    wire rc_id_enable;
    wire timeout_enable;

    assign control_enable = write_control | in_reset;
    assign rc_id_enable = write_rc_id | in_reset;
    assign timeout_enable = write_timeout | in_reset;

    ats_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    ats_clock_gate u_rc_id_gate (
        .clk         (clk),
        .enable      (rc_id_enable),
        .test_enable (scan_en),
        .gated_clk   (rc_id_clk)
    );

    ats_clock_gate u_timeout_gate (
        .clk         (clk),
        .enable      (timeout_enable),
        .test_enable (scan_en),
        .gated_clk   (timeout_clk)
    );

    reg        control_ats_enable;
    reg [15:0] rc_id_q;
    reg [3:0]  ticks_q;
    reg [23:0] period_q;

    always @(posedge control_clk) begin
        control_ats_enable <= in_reset | wdata_q[0];
    end

    always @(posedge rc_id_clk) begin
        rc_id_q <= {16{~in_reset}} & wdata_q[15:0];
    end

    always @(posedge timeout_clk) begin
        ticks_q <= in_reset ? TIMEOUT_RESET[27:24] : wdata_q[27:24];
        period_q <= in_reset ? TIMEOUT_RESET[23:0] : wdata_q[23:0];
    end

    // The tick prescaler restarts in the first cycle that sees the new TIMEOUT
    reg restart_q;

    always @(posedge clk) begin
        restart_q <= write_timeout;
    end

    assign ats_enable = control_ats_enable;
    assign rc_id = rc_id_q;
    assign timeout_ticks = ticks_q;
    assign timeout_period = period_q;
    assign timeout_restart = restart_q;

    // Event sampling
    reg       hit_q;
    reg       miss_q;
    reg       deny_q;
    reg       fill_q;
    reg       poison_q;
    reg       fill_drop_q;
    reg [5:0] stray_q;
    reg       timeout_q;

    always @(posedge clk) begin
        hit_q <= rst_n & hit_event;
        miss_q <= rst_n & miss_event;
        deny_q <= rst_n & deny_event;
        fill_q <= rst_n & fill_event;
        poison_q <= rst_n & poison_event;
        fill_drop_q <= rst_n & fill_drop_event;
        stray_q <= {6{rst_n}} & stray_count;
        timeout_q <= rst_n & timeout_event;
    end

    // Counters, in address order from HIT_COUNT
    wire [47:0]  counter_step;
    wire [255:0] counter_value;

    assign counter_step = {5'd0, timeout_q, stray_q, 5'd0, fill_drop_q, 5'd0, poison_q, 5'd0, fill_q,
                           5'd0, deny_q, 5'd0, miss_q, 5'd0, hit_q};

    genvar counter;
    generate
        for (counter = 0; counter < 8; counter = counter + 1) begin : g_counter
            wire [5:0]  step;
            wire        clear;
            wire        enable;
            wire        count_clk;
            wire [32:0] sum;
            reg  [31:0] value;

            assign step = counter_step[6*counter +: 6];
            assign clear = write_serve & (addr_q == ADDR_HIT_COUNT + counter);
            assign enable = clear | (|step) | in_reset;

            ats_clock_gate u_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (scan_en),
                .gated_clk   (count_clk)
            );

            // Saturates at all ones, and a clear drops the event of its own cycle
            assign sum = {1'b0, value} + {27'd0, step};

            always @(posedge count_clk) begin
                if (in_reset || clear) begin
                    value <= 32'd0;
                end else begin
                    value <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
                end
            end

            assign counter_value[32*counter +: 32] = value;
        end
    endgenerate

    // Read data
    reg [31:0] read_value;

    always @(*) begin
        case (addr_q)
            ADDR_ID: read_value = {16'h5A75, NUM_ITAGS[7:0], REVISION};
            ADDR_CONTROL: read_value = {31'd0, control_ats_enable};
            ADDR_RC_ID: read_value = {16'd0, rc_id_q};
            ADDR_TIMEOUT: read_value = {4'd0, ticks_q, period_q};
            ADDR_STATUS: read_value = {2'd0, hold_busy, 4'd0, mshrs_busy, 2'd0, itags_busy, 7'd0, sweep_busy};
            ADDR_HIT_COUNT: read_value = counter_value[31:0];
            ADDR_MISS_COUNT: read_value = counter_value[63:32];
            ADDR_DENY_COUNT: read_value = counter_value[95:64];
            ADDR_FILL_COUNT: read_value = counter_value[127:96];
            ADDR_POISON_COUNT: read_value = counter_value[159:128];
            ADDR_FILL_DROP_COUNT: read_value = counter_value[191:160];
            ADDR_STRAY_COUNT: read_value = counter_value[223:192];
            ADDR_TIMEOUT_COUNT: read_value = counter_value[255:224];
            default: read_value = 32'd0;
        endcase
    end

    wire rdata_enable;
    wire rdata_clk;
    reg  [31:0] rdata_q;

    assign rdata_enable = read_serve | in_reset;

    ats_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (rdata_enable),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        rdata_q <= {32{~in_reset}} & read_value;
    end

    assign reg_rdata = rdata_q;

endmodule
