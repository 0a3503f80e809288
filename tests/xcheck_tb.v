`timescale 1ns / 1ps

// Four-state reset check of ats_checker: no control output is unknown after reset
module xcheck_tb;

  localparam RESET_CYCLES = 16;
  localparam IDLE_CYCLES = 400;
  localparam READY_CYCLES = 400;
  localparam CONTROLS = 13;
  localparam REPORT_LIMIT = 3;

  // 0.9 GHz core clock
  reg clk = 1'b0;
  always #0.5555 clk = ~clk;

  // Control inputs are known from the start, and data inputs stay unknown
  reg rst_n = 1'b0;
  reg tl_rx_valid = 1'b0;
  reg tl_tx_ready = 1'b0;
  reg mmu_eg_ready = 1'b0;
  reg mmu_desc_valid = 1'b0;
  reg mmu_done_ready = 1'b0;
  reg mmu_fill_req_ready = 1'b0;
  reg mmu_fill_rsp_valid = 1'b0;
  reg reg_req = 1'b0;
  reg scan_en = 1'b0;

  wire tl_rx_ready;
  wire tl_tx_valid;
  wire tl_tx_prefix_valid;
  wire mmu_eg_valid;
  wire mmu_eg_prefix_valid;
  wire mmu_eg_ur;
  wire mmu_desc_ready;
  wire mmu_done_valid;
  wire mmu_done_status;
  wire mmu_fill_req_valid;
  wire mmu_fill_req_pasid_valid;
  wire mmu_fill_rsp_ready;
  wire reg_ack;
  wire [7:0] scan_out;

  ats_checker dut (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .scan_in                  (8'bx),
    .scan_out                 (scan_out),
    .tl_rx_valid              (tl_rx_valid),
    .tl_rx_ready              (tl_rx_ready),
    .tl_rx_hdr                (128'bx),
    .tl_rx_prefix             (32'bx),
    .tl_rx_prefix_valid       (1'bx),
    .tl_rx_handle             (12'bx),
    .tl_tx_valid              (tl_tx_valid),
    .tl_tx_ready              (tl_tx_ready),
    .tl_tx_hdr                (),
    .tl_tx_prefix             (),
    .tl_tx_prefix_valid       (tl_tx_prefix_valid),
    .tl_tx_data               (),
    .mmu_eg_valid             (mmu_eg_valid),
    .mmu_eg_ready             (mmu_eg_ready),
    .mmu_eg_hdr               (),
    .mmu_eg_prefix            (),
    .mmu_eg_prefix_valid      (mmu_eg_prefix_valid),
    .mmu_eg_handle            (),
    .mmu_eg_ur                (mmu_eg_ur),
    .mmu_desc_valid           (mmu_desc_valid),
    .mmu_desc_ready           (mmu_desc_ready),
    .mmu_desc                 (128'bx),
    .mmu_done_valid           (mmu_done_valid),
    .mmu_done_ready           (mmu_done_ready),
    .mmu_done_id              (),
    .mmu_done_status          (mmu_done_status),
    .mmu_fill_req_valid       (mmu_fill_req_valid),
    .mmu_fill_req_ready       (mmu_fill_req_ready),
    .mmu_fill_req_tag         (),
    .mmu_fill_req_rid         (),
    .mmu_fill_req_pasid_valid (mmu_fill_req_pasid_valid),
    .mmu_fill_req_pasid       (),
    .mmu_fill_req_region      (),
    .mmu_fill_rsp_valid       (mmu_fill_rsp_valid),
    .mmu_fill_rsp_ready       (mmu_fill_rsp_ready),
    .mmu_fill_rsp_tag         (3'bx),
    .mmu_fill_rsp_rid         (16'bx),
    .mmu_fill_rsp_pasid_valid (1'bx),
    .mmu_fill_rsp_pasid       (20'bx),
    .mmu_fill_rsp_region      (31'bx),
    .mmu_fill_rsp_perm        (64'bx),
    .mmu_fill_rsp_poison      (1'bx),
    .reg_req                  (reg_req),
    .reg_ack                  (reg_ack),
    .reg_write                (1'bx),
    .reg_addr                 (6'bx),
    .reg_wdata                (32'bx),
    .reg_rdata                ()
  );

  // Control outputs, in the order of their names below
  wire [CONTROLS-1:0] controls = {
    tl_rx_ready, tl_tx_valid, tl_tx_prefix_valid, mmu_eg_valid, mmu_eg_prefix_valid, mmu_eg_ur,
    mmu_desc_ready, mmu_done_valid, mmu_done_status, mmu_fill_req_valid, mmu_fill_req_pasid_valid,
    mmu_fill_rsp_ready, reg_ack
  };
  reg [8*24-1:0] names [0:CONTROLS-1];

  integer unknown [0:CONTROLS-1];
  integer first_cycle [0:CONTROLS-1];
  integer failed;
  integer index;
  integer cycle;
  integer checked;

  task check_controls;
    begin
      checked = checked + 1;
      for (index = 0; index < CONTROLS; index = index + 1) begin
        if (controls[CONTROLS-1-index] !== 1'b0 && controls[CONTROLS-1-index] !== 1'b1) begin
          if (unknown[index] == 0) first_cycle[index] = cycle;
          unknown[index] = unknown[index] + 1;
          if (unknown[index] <= REPORT_LIMIT)
            $display("cycle %0d after reset: %0s is %b", cycle, names[index], controls[CONTROLS-1-index]);
        end
      end
    end
  endtask

  initial begin
    names[0] = "tl_rx_ready";
    names[1] = "tl_tx_valid";
    names[2] = "tl_tx_prefix_valid";
    names[3] = "mmu_eg_valid";
    names[4] = "mmu_eg_prefix_valid";
    names[5] = "mmu_eg_ur";
    names[6] = "mmu_desc_ready";
    names[7] = "mmu_done_valid";
    names[8] = "mmu_done_status";
    names[9] = "mmu_fill_req_valid";
    names[10] = "mmu_fill_req_pasid_valid";
    names[11] = "mmu_fill_rsp_ready";
    names[12] = "reg_ack";
    for (index = 0; index < CONTROLS; index = index + 1) begin
      unknown[index] = 0;
      first_cycle[index] = -1;
    end
    failed = 0;
    checked = 0;

    // Reset, with inputs driven on the falling edge
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // Idle with every ready low, then with the block's output readies high.
    // Valids stay low because a transfer of unknown data may rightly make
    // an output unknown.
    for (cycle = 0; cycle < IDLE_CYCLES + READY_CYCLES; cycle = cycle + 1) begin
      if (cycle == IDLE_CYCLES) begin
        tl_tx_ready = 1'b1;
        mmu_eg_ready = 1'b1;
        mmu_done_ready = 1'b1;
        mmu_fill_req_ready = 1'b1;
      end
      #0.2;
      check_controls;
      @(negedge clk);
    end

    // Results by output
    for (index = 0; index < CONTROLS; index = index + 1) begin
      if (unknown[index] != 0) begin
        $display("%0s: unknown in %0d of %0d cycles, first %0d cycles after reset", names[index],
                 unknown[index], checked, first_cycle[index]);
        failed = 1;
      end
    end
    if (checked != IDLE_CYCLES + READY_CYCLES) failed = 1;
    if (failed) $error("XCHECK FAIL");
    else $display("XCHECK PASS: %0d control outputs known in each of %0d cycles after reset", CONTROLS, checked);
    $finish;
  end

endmodule
